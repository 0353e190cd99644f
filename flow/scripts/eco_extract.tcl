# EXTRACTION FOR THE ECO
# The routed database is extracted in a session of its own that writes only
# the SPEF, never the database. Extraction reorders each net's wire in
# memory, and on route-8 a database written after it had its wires broken:
# the rule check read 147 markers in the south-west 60 x 40 um of the routed
# database and 66,866 in the same box of the ECO's copy (shorts, rect-only
# and minimum-area shapes on M2 to M6), which signoff-6 saw die-wide
# (runs/route-8.rst). The ECO session reads this SPEF instead.
read_db $::env(RESULTS_DIR)/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_routed.spef
