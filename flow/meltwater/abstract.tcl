set_thread_count $::env(THREADS)
read_db $::env(ABSTRACT_DB)

# every routing layer in use is the block's own, so the abstract blocks it whole
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
