.. ===========================================================================
.. treehopper_signoff_4.rst : sign-off runs ts4 and ts5 on layouts t16, t17
.. ===========================================================================

==========================================
Top: sign-off runs ts4 and ts5
==========================================

1 Findings
==========

Layout t16 ran t15's scripts with the partitions of q12, whose SRAM grid
had been made denser. The fourth whole run (ts4, 37 minutes, with
``--record``) passed 27 checks, kept ``levels`` open on its pending row,
and failed one item that had passed on t15:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
     fail port_buffers: 2 ports meet logic with no buffer or pad between: aresetn, rst_n

In t16 the placement left one buffer on each reset port, but the setup
repair of the tree stage removed 10,049 buffers and, with them, the one
behind each reset port. The synchronizers' flops and bypass gates of
``u_core_reset_aclk`` and ``u_axi_reset`` were then joined straight to the
port nets:

.. code-block:: text

   5_place: - rst_n ( PIN rst_n ) ( rebuffer23945 A )
   6_cts:   - rst_n ( PIN rst_n ) ( rebuffer23945 A ) ( u_core_reset_aclk.u_bypass A2 )
            ( u_core_reset_aclk.stage2$_DFF_PN0_ RESETN ) ...

Layout t17 marks the nets of every data port as not to be touched right
after the ports are buffered, so that no later repair can change what a
port drives. The clock ports stay free for their trees. The placement
came out the same as t16's (setup -0.2 ps), each reset port keeps its one
buffer through routing, and the router's own timing read setup +34.6 ps
and hold +10.3 ps, with no overflow and no router violation.

The fifth whole run (ts5, 47 minutes) on t17 passed 28 checks, port_buffers
included, and left only ``levels`` open:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 924 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN treehopper (not signed off): 28 passed; open: levels

Its power and IR figures are not valid, however. The testbench had gained
new stimulus after the partition's run s4, so the top no longer took the
partition's own power (38.95 mW each) but only its Liberty view, and read
44.3 mW in all against 200 mW in ts4. Its IR drop (0.62% VDD, 0.45% VSS) is
therefore too low, and its figures were not kept in ``signoff.csv``. The
release run, which signs the partition off first on the same testbench,
gives the valid figures.

Everything else in ts4 passed, IR drop included:

.. code-block:: text

   drop/VDD: 1.3889 % (at most 2), 9.72 mV at u_quad3 (715.176, 39.777)
   drop/VSS: 1.6131 % (at most 2), 11.3 mV at u_quad1 (385.992, 39.393)

2 Figures
=========

The figures of ts4 and ts5, beside those of ts3, are the following.

=========================  ==============  ==============  ==============
Figure                     ts3 (t15)       ts4 (t16)       ts5 (t17)
=========================  ==============  ==============  ==============
setup WNS, func SS         +57.5 ps        +96.5 ps        +52.6 ps
hold WNS, func FF          +9.0 ps         +7.6 ps         +10.1 ps
clock latency, skew        472 ps, 41 ps   448 ps, 25 ps   472 ps, 26 ps
port skew                  20 ps           9.4 ps          10.8 ps
clock slew at TT           39.7 ps         36.0 ps         35.7 ps
cell area, utilisation     4,611 um2,      4,406 um2,      4,562 um2,
                           64.5%           64.3%           64.5%
wire                       746,889 um      747,270 um      749,330 um
power                      199.8 mW        200.0 mW        not valid
IR drop, VDD and VSS       1.39%, 1.61%    1.39%, 1.61%    not valid
router violations, DRC     0, clean        0, clean        0, clean
=========================  ==============  ==============  ==============

Power and IR drop rest on the SRAMs' estimated power and on the
partition's own figures (38.9 mW each), and are estimates.
