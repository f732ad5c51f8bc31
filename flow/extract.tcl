source flow/settings.tcl
load_checkpoint $route_db
set_thread_count $late_threads

# The extractor rewrites the wires in memory without the router's patches, so a session that extracts can
# no longer keep the routing. The ECO therefore reads the parasitics that this session writes.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
