# ----------------------------------------------------------------------------
# 3_3_detail_place.tcl
# Legal placement of the top's own cells
# ----------------------------------------------------------------------------
source flow/sac_top/top_stage.tcl

open_top_stage 3_2_repair_design.odb

# The boundary registers start stacked in their columns, up to 35 um from a
# free site. With the wider writer band, six cells beside it found no site
# within 40 um (DPL-0036, run 005).
detailed_placement -max_displacement {100 16}
# No optimize_mirroring: on one database, thread count and set of views, it
# wrote a different database each time (four runs of the tree stage, run
# 016), so that a clean rebuild could not repeat a run.
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 3_place
report_design_area

save_stage $build/3_place.odb
