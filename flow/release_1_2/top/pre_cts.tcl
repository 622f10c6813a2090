# ---------------------------------------------------------------------------
# pre_cts.tcl    Release 1.2 top steps ahead of the clock trees
# ---------------------------------------------------------------------------

# Spare groups, after the chains are stitched and ahead of the trees, so that
# the spare flops, whose clocks are tied low, stay out of both
source flow/release_1_2/spares.tcl
insert_level_spares spare $::out_dir/spares.txt
