# Cell mirroring, in a single-threaded session of its own

# optimize_mirroring sorts the nets by length and breaks ties in an order
# that follows their memory addresses. After the multi-threaded repairs of a
# clock tree stage those came out differently from run to run, and two
# buffers of the tile's tree were mirrored one way or the other (runs/
# clean_rebuild.rst). A database read alone by one thread gives the same
# order every time.
read_db $::env(BUILD_DIR)/$::env(STAGE_IN).odb
optimize_mirroring
check_placement -verbose
write_db $::env(BUILD_DIR)/$::env(STAGE_OUT).odb
