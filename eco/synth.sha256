f1d08964bd532ccf5dc82052a1a60ac4dbd4e880e0a3d91731de46a704153ee5  build/tgen_eco/1_synth.v of the ECO database (generated: sha256sum of the patched netlist of the mended RTL that make eco-synth writes with scripts/synth_fixed.sh)
