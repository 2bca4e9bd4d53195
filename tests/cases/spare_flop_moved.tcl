# Spare flop out of its island

# Move a flop of the ring controller's island to the middle of the south band, out of the west fence
# The islands are firm after placement, so the flop is freed first.
set inst [[ord::get_db_block] findInst spare_ring_sdfrbpq_1_0]
$inst setPlacementStatus PLACED
$inst setLocation [expr {round(1500 * [[ord::get_db_block] getDbUnitsPerMicron])}] [lindex [$inst getLocation] 1]
