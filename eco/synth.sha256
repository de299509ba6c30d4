18fafd8c11ce131d798857bb9403785df5ec3c3e3d734830da0b2cd4bf53568b  build/tgen_eco/1_synth.v of the ECO database (generated: sha256sum of the patched netlist that runs/signoff.csv's tgen_eco rows were recorded from)
