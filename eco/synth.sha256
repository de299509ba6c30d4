168dfadc9266a90c73398a6e7c39161594984ffe69a4439fd0c4cb86a934f874  build/tgen_eco/1_synth.v of the ECO database (generated: sha256sum of the patched netlist of the mended RTL that make eco-synth writes with scripts/synth_fixed.sh)
