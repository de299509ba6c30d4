4e71547341a3120ca1c34b208f62433947ba418f409f4e47b987f5d1ed7a0e77  build/tgen_meco/1_synth.v of the metal-only change (generated: sha256sum of the twice-patched netlist of the mended RTL that make meco-synth writes with scripts/synth_fixed.sh)
