fdedacecee4f1d8852979509d7bd16b9f2a6ac3fa631a952c727a47d97a95c9b  build/tgen_meco/1_synth.v of the metal-only change (generated: sha256sum of the twice-patched netlist that make meco-synth writes with scripts/synth_fixed.sh)
