24cd937bf01ad115b56efc622284ec3cc374d58bd6ffdfdef0e4ef87ff4b3fa3  build/tgen_eco/1_synth.v of the ECO database (generated: sha256sum of the patched netlist of the mended RTL that make eco-synth writes with scripts/synth_fixed.sh)
