.. ===========================================================================
.. README.rst : layout pictures and the layouts they show
.. ===========================================================================

===============
Layout pictures
===============

1 Pictures
==========

The pictures show the layouts of the repaired design as record run r8
built them from commit ``fc5af34``: the partition's q22, the top's t34 and
the partition ECO e8 (run record ``release_8``).
The following table gives what each picture shows and the DEF it was drawn
from.

===========================  ==========  ================================================
Picture                      DEF         Shows
===========================  ==========  ================================================
``lane_quad_placed.png``     q22,        the placed partition's outline and its four
                             5_place     SRAMs, without cells
``lane_quad_routed.png``     q22, final  the routed partition's M5 and M6 wires
``treehopper_placed.png``    t34,        the top's outline, the partitions as blocks and
                             5_place     the payload and log SRAMs, without cells
``treehopper_routed.png``    t34, final  the routed top's M4 to M7 wires over the
                                         partitions' blocks
``treehopper_overview.png``  t34 and     the cells of both levels, the SRAMs of both and
                             q22, final  the band's placement regions (section 2)
``lane_quad_eco.png``        e8 against  the ECO partition's cells by what the ECO did to
                             q22, final  them (section 3)
===========================  ==========  ================================================

The placed and routed pictures are drawn by ``flow/common/picture.tcl``
through ``make pnr-picture-LEVEL`` and ``make pnr-picture-final-LEVEL``
(layout flow's document, section 1).

2 Overview
==========

The overview is 1,200 px wide, 1.51 px a micron, so a cell is drawn by the
share of each pixel that it covers. The colours are the following.

=============  ============================================================
Colour         Cells
=============  ============================================================
blue           the partition's cells, from its own DEF, in each of the
               four instances
green          the top's cells that the synthesized netlist names
orange         the top's cells that layout added, but hold cells (port
               buffers, placement and repair buffers, clock trees)
red            the top's hold cells
grey           SRAMs of both levels, outlined in black with the partitions
purple         the placement regions that held the band's relay, port and
               search flops in the first placement pass
=============  ============================================================

A colour is at full strength where cells cover half the pixel or more,
since the band is filled to about 15% and its cells would hardly show
otherwise. Taps and fillers are left out. The picture shows the partitions'
cells about their deskew SRAMs, the top's synthesized cells gathered in
the band along the partitions' north edges and about the relay and search
regions, the buffers that layout added spread along the whole band and the
west region, and the PHY pins' hold cells in the strip under the
partitions.

``scripts/overview_picture.tcl`` draws it, reading the layouts alone and
changing none of them:

.. code-block:: text

   DEF=build/pnr/treehopper/final.def \
   BLOCK_DEF=build/pnr/lane_quad/final.def \
   BLOCK_LEF=build/pnr/lane_quad/views/lane_quad.lef \
   NETLIST=build/synth/treehopper/synth.v \
   REGIONS_DEF=build/pnr/treehopper/1_floorplan.def \
   IMAGE=doc/images/treehopper_overview.png \
     openroad -exit scripts/overview_picture.tcl

3 ECO partition
===============

``lane_quad_eco.png`` is drawn from the final DEFs of record run r8: the
closed partition q22 and its ECO layout e8. It is 1,600 px wide, 10.37 px
a micron. Every cell of the ECO layout is drawn at its place and coloured
by what the ECO did to it.

=============  ============================================================
Colour         Cells
=============  ============================================================
grey           kept: the closed layout's cell, at its place, with its
               master (31,981 cells)
dark grey      the four deskew SRAMs
orange         resized by the finish stage's repair, in place (none)
red            added by the ECO (480)
blue           removed: drawn at the closed place (4 tie cells)
=============  ============================================================

A pixel takes the colour of the changed cells that touch it before that
of kept cells, so a single added cell shows among kept ones, and a pixel
that cells cover less than a fifth of stays white. The four red patches
under the SRAMs are the rooms that the scan stage keeps at the centre of
each receive checker, which hold the parity tree, the SDS compare and the
two new flops of each lane (the 32-bit XOR trees alone are 124 of the
cells there). The smaller groups beside the SRAMs, at the height of the
SRAMs, are the gates at the D pins of the receive checkers' record and
event registers (125 cells) and the deskew patch (28 cells), as in
release 1.0's ECO, whose script added the same 480 cells. The finish
stage's 12 hold buffers are single cells over the partition; of its 12
resized cells, 8 are port buffers that became delay cells for hold, 7 of
them on the north edge. The cell names that the
ECO script gives, read from the ECO DEF, sort the groups.
No cell of the closed layout moved. ``scripts/eco_picture.py`` draws it,
reading the two layouts and the kit's LEF sizes and changing nothing
(``make eco-picture``).
