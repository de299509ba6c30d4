36a952498af907ff048731de651cee6d9a48b35db59e9ee9cbf9c5d6585bc16c  build/tgen_meco/1_synth.v of the metal-only change (generated: sha256sum of the twice-patched netlist of the mended RTL that make meco-synth writes with scripts/synth_fixed.sh)
