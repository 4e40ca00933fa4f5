.. ===========================================================================
.. README.rst : late change to the lane quad, taken as an ECO
.. ===========================================================================

===============================
Treehopper-PCS late change
===============================

1 Change
========

The late change teaches each receive lane the control SKP ordered set and a
check of the data parity bit that every SKP carries. The frozen RTL and
testbench stay as they are. This folder holds the change as patches, which
``eco/Makefile`` applies to a copy of the sources taken from a commit
(``BASE``, default ``HEAD``). The specification is section 10 of the
interface document, which ``interface.rst.patch`` adds together with the
lines that refer to it. The transmitter, the registers and the top level are
not changed.

The folder contains the following files.

=======================  ====================================================
File                     Contents
=======================  ====================================================
``rtl.patch``            ``rx_lane``, ``deskew_lane``, ``treehopper_pkg``
``tb.patch``             reference model and the run ``eco``
``interface.rst.patch``  interface text of the change
``Makefile``             copy, patch, design descriptions, bench, synthesis,
                         cost, comparison
``cost.sh``              cell and register difference of two netlists
``compare.tcl``          nets and registers of the RTL that the change touches
``reference.py``         reference netlist of the ECO from both syntheses
=======================  ====================================================

The targets are run from the repository's root with
``make -f eco/Makefile TARGET`` and write to ``build/eco/``. Every step is
pinned to two cores (``ECO_CPUS``, default ``0,1``).

2 Behaviour
===========

The patch makes the following changes to each lane.

==================  =========================================================
Unit                Change
==================  =========================================================
``rx_lane``         a SKP ends at a word whose symbol 0 is ``E1`` or ``78``;
                    no LFSR check for a control SKP; registers
                    ``data_parity`` and ``parity_due``; event 14
``deskew_lane``     the two-word storage ends a SKP at ``E1`` or ``78``
``treehopper_pkg``  event code ``EV_DATA_PARITY`` = 14
==================  =========================================================

The deskew buffer needs the change as well. Without it the control SKP_END
word is dropped as a middle word, the SKP takes one word in the buffer, and
a lane whose SKPs are control SKPs falls a word behind the others at every
SKP. The marker is the SKP's first word, which both kinds share.

The change settles the following points, which the interface text states.

* Bits 6 to 0 of symbol 1 and all of symbols 2 and 3 of a control SKP_END
  word are free and unchecked. In PCIe they carry retimer parity and lane
  margining fields, which this checker does not use.
* The data parity clears at the first word of an SDS and at every SKP_END
  word, not at a SKP's first word, so it still holds the data blocks'
  parity when the bit arrives. A SKP cut short without a SKP_END word
  leaves it running.
* The bit is checked when the block before the SKP is a data block, with or
  without EDS. The LFSR check, unchanged, also needs EDS.
* Event 14 is counted only. It gives no error-log record, so records stay
  codes 6 to 12 and the record detail, the log and ``quad_regs`` are
  unchanged. ``EVENT_SEL`` already takes 14 in any counter's field.

3 Verification
==============

``make -f eco/Makefile bench`` builds the testbench on the patched copy with
Verilator and runs every run of the design description and the new run
``eco``. Every run passed, which the following table shows.

==========  ========  ==========  ========  ==========  ========
Run         Result    Run         Result    Run         Result
==========  ========  ==========  ========  ==========  ========
workload    pass      limit       pass      reversal    pass
skew        pass      arm         pass      registers   pass
gaps        pass      resets      pass      eco         pass
skp         pass      errors      pass
==========  ========  ==========  ========  ==========  ========

In the run ``eco`` a link partner drives all sixteen lanes with start delays
of 0 to 105 cycles, and the lanes are aligned on SKP 0. The SKPs of each
lane are planned as the next table gives, and a second session after a stop
starts from a new SDS, which must clear the parity.

============  ==================================  ==============================
Lanes         SKPs                                Parity
============  ==================================  ==============================
0 to 3        control, the marker among them      wrong at SKPs 2 and 5
4 to 7        control at odd ordinals             wrong at SKPs 3 and 4
8 to 11       standard                            wrong at SKP 6 (8, 9) or 1
12            control SKP 3 after an ordered set  wrong at SKPs 3 and 7
13 to 15      control, 2 to 6 words long          wrong at SKP 4
============  ==================================  ==============================

Lane 8 also has one bit of a data word flipped and lane 9 two. Each lane's
counters select codes 14, 3 and 10 in a different order. The run checks
event 14 against the plan (32 mismatches in all, none for lane 12's SKP 3),
event 3 against the SKPs sent, no event 10 on control SKPs whose free bits
are random, no error-log record for event 14, and, at the north pins, that
every control SKP after the marker (105 in all) arrives as its first word
followed by its SKP_END word. The model's own counts are checked against
the plan too.

The run was also built against five altered RTL copies, by hand and not
from the Makefile. It failed on every one, with the mismatch counts below.

=====================================  ==========  ==========================
RTL copy                               Mismatches  First failure
=====================================  ==========  ==========================
frozen RTL                             82          aligned stream misaligned
``deskew_lane`` without ``78``         24          aligned stream misaligned
parity checked after an ordered set    2           lane 12 event 14 count
LFSR check on control SKPs             24          event 10 counts
no parity clear at SDS                 12          event 14 counts
=====================================  ==========  ==========================

4 Cell cost
===========

``make -f eco/Makefile cost`` synthesizes the patched and the frozen
partition with the team's synthesis script, each from its own copy of the
same commit, and compares them. The figures are per partition.

==========================  ===========  ===========  ==============
Figure                      Frozen       Patched      Change
==========================  ===========  ===========  ==============
cells                       28,139       28,258       +119 (+0.42%)
registers                   8,046        8,054        +8
area (um2)                  5,716.6      5,738.1      +21.5 (+0.38%)
estimated slack (ps)        0            5            met in both
==========================  ===========  ===========  ==============

A full synthesis moves several hundred cells between types, so its count is
a bound rather than the ECO's size. The new logic alone, synthesized on its
own, is 43 cells a lane (the 32-input XOR tree, two registers, the ``78``
compares and the event gate), about 180 a partition or 0.6% of its cells.

5 Netlist difference
====================

``make -f eco/Makefile compare`` reads both RTL versions with Yosys and
proves every net of one name equal, with the others as cut points. The nets
that fail are where the change enters, and the registers behind them are
listed in ``build/eco/compare/compare.txt``. The same holds in every lane.

==============================  ============================================
Item                            Nets or registers (``g_lane[i].``)
==============================  ============================================
nets whose function changes     ``u_rx.skp_final``, ``u_rx.events[3]``,
                                ``u_rx.events[14]``, ``u_deskew.skp_end``
new registers                   ``u_rx.data_parity``, ``u_rx.parity_due``
next state changed in u_rx      ``events_q[3]``, ``events_q[8]``,
                                ``events_q[10]``, ``events_q[14]``,
                                ``block_open``, ``skp_flagged``,
                                ``record_info[15:0]``
next state changed in u_deskew  ``in_skp``, ``write_ptr``, ``occupancy``,
                                ``queue_count``, ``queue_tail_ptr``,
                                ``written``, ``overflow``, ``overflow_seen``,
                                the enables of the 10 queue, 32 tag and copy
                                clock gates, the SRAM write enable
==============================  ============================================

In the frozen netlist ``events_q[14]`` is a kept flop whose D pin is tied
off, and the counters' select muxes already read it, so only its D pin is
reconnected. In ``deskew_lane`` only the ``skp_end`` compare is new. Every
register listed under it changes only through ``store``, whose logic stays.
Note that ``skp_end`` lies on the path to the SRAM write enable and the
queue gates, so the ``78`` compare should be ORed in beside the ``E1``
compare to add one gate level at most.

6 Layout
========

The change is taken into the closed partition layout by a script on its
database, ``make eco-lane_quad``, which writes to
``build/pnr/lane_quad_eco/``. The stages are described in section 9 of
the layout notes (``flow/README.rst``), and the first run in
``runs/lane_quad_eco_1.rst``. The frozen RTL and layout scripts stay as
they are, so ``make`` still rebuilds the closed database, and the ECO is
made again from it.

The patched copy is the reference of every check of the ECO. Its design
descriptions (``make -f eco/Makefile designs``) give the sign-off command
the patched RTL and the bench with the run ``eco``.

The sign-off configuration's ``files.synth`` is the netlist that the ECO
was built from, ``build/eco/reference/lane_quad.v``. ``reference.py``
writes it from the closed synthesis, in which the fan-in cone of every
register, clock gate enable and SRAM write enable that ``compare.txt``
names is replaced by the patched copy's synthesized cone, and the added
registers are taken in. A cone ends at register outputs, ports, SRAM
outputs and clock gate outputs, which are joined to the closed netlist's
nets of the same register, port or pin. Registers keep the closed names,
and gates left with no load are removed. The rest of the netlist is the
closed synthesis, which the layout keeps. The patched copy's own synthesis
builds the transmit parity trees otherwise, and the sign-off comparison
could not decide three of them against it. The script stops with an error
on a register or cell that it cannot find in either netlist.

The ECO is thus proved in two steps. The equivalence check proves the
reference netlist equal to the patched RTL, and the sign-off command's
``equiv`` proves the final netlist equal to the reference netlist. The
next table lists the targets of the main Makefile.

===================================  ========================================
Target                               Work
===================================  ========================================
``eco-lane_quad``                    ECO layout to GDS, abstract and timing
                                     views; the abstract must equal the
                                     closed one and 95% of the cells must
                                     keep their place
``eco-treehopper``                   the closed top timed again with the ECO
                                     partition's views, and its GDS merged
                                     again
``equiv-lane_quad_eco``              equivalence of the final netlist with
                                     the patched RTL
``eco-reference``                    the reference netlist
``equiv-lane_quad_eco_reference``    equivalence of the reference netlist
                                     with the patched RTL
``equiv-lane_quad_eco_closed-case``  the same check on the closed synthesis,
                                     which must end NOT EQUIVALENT
``eco-reference-case``               the script on a compare list that names
                                     a missing register, which must fail
``eco-checks``                       the project's checks on the ECO design:
                                     the equivalence checks and cases above,
                                     scan shift, four-state reset, SLVT
                                     share, flat timing, summed IR drop
``eco``                              all of the above from the closed
                                     databases, and the sign-off command on
                                     both levels
                                     (``signoff/lane_quad_eco.toml``,
                                     ``signoff/treehopper_eco.toml``)
===================================  ========================================

7 Not done
==========

* ``tb.patch`` was re-based on the testbench of commit ``be8a15a``. The
  testbench is being changed again, and the patch must be re-based once
  those changes land, or the patched copy cannot be made.
* The figures of sections 4 and 5 are at six event counters a lane. The
  run ``eco`` selects its codes in counters 0 to 2 and writes 12-bit
  ``EVENT_SEL`` values, so it holds at three counters, where it passes
  with every other run. The patches must be re-based when the counter
  count changes, and the cost taken again.
