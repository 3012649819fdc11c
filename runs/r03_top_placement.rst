r03: top through global placement, not closed
=============================================

``make place LEVEL=rre_top`` with the partition's placed abstract (LEF and one
Liberty view a corner) as a hardened macro, four copies in R0 along the north
edge, the six top SRAMs along the south edge under partitions 0 and 1, and the
die of the block plan (496.84 x 275.42 um). Synthesis, floorplan, scan swap,
taps, grid, global placement and repair ran; detailed placement failed.

Lines from the logs::

    worst slack max -1134.1
    tns max -2070379.2
    [ERROR DPL-0036] Detailed placement failed.
    [ERROR DPL-0033] detailed placement checks failed.

Failing endpoints by unit after repair (placement parasitics, SS, ideal clocks):

================  ===========  ==================
unit              endpoints    worst path
================  ===========  ==================
``u_ord_q``       3,543
``u_dep_sb``      1,410        -1,134 ps
``u_rsp_merge``   719
``u_rel_arb``     219
``u_line_split``  97
================  ===========  ==================

The worst path runs from ``u_dep_sb.relaxed_target_reg`` through about twenty
wire repeaters and back through the counter update logic. The picture
(``doc/images/rre_top_global_place.png``) shows the band's logic spread over the
whole 497 um width and into the 10 um channels between the partitions, with
stray cells inside the partition footprints. Before the tree and routing, the
request-path units need to sit together under partition 1, and the merge under
partitions 2 and 3, as the block plan places them. The first detailed placement
also failed on port buffers in slivers of rows beside the macros; the taps
script now drops rows narrower than 5 um (not rerun at the top yet).

What follows for the next run:

- placement blockages over the partition footprints, so that no top cell is
  placed inside them
- region constraints for the request path and the merge
- a register on the write-acknowledge path from the merge to the scoreboard,
  which only delays a release and so cannot break the ordering rule

Global routing on this placement (M2 to M7, 25% adjustment, ten congestion
iterations, 29 minutes) ends far from routable, which is R9's failing case seen
in the layout: the band's buses and the spread logic compete for M2 to M4.

=====  ===========  ==========
layer  usage        overflow
=====  ===========  ==========
M2     68.4%        101,675
M3     66.9%        62,736
M4     57.9%        49,835
M5     40.6%        8,042
M6     55.0%        23,595
M7     12.2%        2,207
all    52.3%        248,090
=====  ===========  ==========

This figure is on a placement that detailed placement could not legalize, so it
is an upper bound for the floorplan as it stands, not a verdict on the cut
table. Hold, clock tree and detailed routing belong to the next milestone.
