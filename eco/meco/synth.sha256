5c466c6b3955320a931e7a46540828f17b25695b4d3ee6b07f50bf43b6d48647  build/tgen_meco/1_synth.v of the metal-only change (generated: sha256sum of the twice-patched netlist of the mended RTL that make meco-synth writes with scripts/synth_fixed.sh)
