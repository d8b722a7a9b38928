set_thread_count $::env(THREADS)
read_db $::env(PARTITION_FLOORPLAN)

# Metal1 to TopMetal1 are the partition's own, so the abstract blocks them whole
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
