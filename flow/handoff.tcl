read_db build/flow/final/ebro_xpe.odb

# every layer in use is closed over the whole outline, and only the pins stay open to the top
file mkdir build/handoff
write_abstract_lef -bloat_occupied_layers build/handoff/ebro_xpe.lef
