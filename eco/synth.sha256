e747a796ab9caec29c496044cb5f7a726c325aae659c210d20753150b7cff87a  build/tgen_eco/1_synth.v of the ECO database (generated: sha256sum of the patched netlist of the mended RTL that make eco-synth writes with scripts/synth_fixed.sh)
