d325e71e2bbfd53e2a55118218ffcf67fef82b61b06590d670d60f4b4c439809  build/tgen_eco/1_synth.v of the ECO database (generated: sha256sum of the patched netlist of the mended RTL that make eco-synth writes with scripts/synth_fixed.sh)
