# Mirroring of the legal placement, in an openroad process of its own: MIRROR_IN in, MIRROR_OUT out.
#
# optimize_mirroring keeps its net boxes in a map keyed by the nets' addresses, lists them in that map's order and
# sorts them by wire length with an unstable sort, so the order in which it tries cells of equal net length follows
# the addresses; where two such cells share a net, the outcome does too. In the long clock tree process, whose
# threads allocate memory as they run, two builds of one commit mirrored 3 cells differently (runs/release_1_1.rst).
# A process that only reads the database, with address randomization off (flow/flow.mk), lays the nets out the
# same way each time.
read_db $::env(MIRROR_IN)
optimize_mirroring
check_placement -verbose
write_db $::env(MIRROR_OUT)
