1902649696953c9f782ceecbc75d45c568d9a88e110fef7b8e715838cf2f9420  build/tgen_meco/1_synth.v of the metal-only change (generated: sha256sum of the twice-patched netlist of the mended RTL that make meco-synth writes with scripts/synth_fixed.sh)
