# ===========================================================================
# interface.rst.patch : specification text of the control SKP and data parity
# ===========================================================================
# Applied with patch -p1 to doc/interface.rst when the change is taken.

diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -204,8 +204,9 @@
 transmitter sends SKP ordered sets of ``SKP_LEN`` words (default 4, which is
 the 16-symbol set), so ``SKP_LEN - 1`` words of ``AAAAAAAA`` come first.
 
-The control SKP ordered set ends in ``78`` in place of ``E1`` and is
-recognized only after the late change (section 10).
+A control SKP ordered set ends in a SKP_END word with ``78`` in symbol 0
+in place of ``E1`` (section 10). The transmitter sends standard SKP ordered
+sets only.
 
 The EDS token is the last word of a data block, ``0090801F`` before
 scrambling (symbols ``1F``, ``80``, ``90``, ``00``).
@@ -342,7 +343,8 @@
 0      none                       never
 1      data block                 a data block starts
 2      ordered set                an ordered set starts (any kind)
-3      SKP                        a SKP ordered set ends with a SKP_END word
+3      SKP                        a SKP ordered set ends with a SKP_END word,
+                                  standard or control
 4      EIEOS                      an EIEOS starts
 5      training set               a TS1 or TS2 starts
 6      sync header error          a block starts with sync ``00`` or ``11``
@@ -352,16 +354,18 @@
                                   SKP_END word
 9      SKP interval error         the data blocks since the last SKP or SDS
                                   reach ``RX_SKP_MAX + 1``
-10     SKP LFSR error             a SKP immediately after a data block with
-                                  EDS holds a state other than the
-                                  descrambler's
+10     SKP LFSR error             a standard SKP immediately after a data
+                                  block with EDS holds a state other than
+                                  the descrambler's
 11     framing error              an ordered set starts in a data stream
                                   immediately after a data block without
                                   EDS
 12     deskew overflow            a word arrives while the overflow queue is
                                   full
 13     block gap                  ``valid`` is low inside a block
-14     reserved                   section 10
+14     data parity mismatch       a SKP immediately after a data block
+                                  carries a parity bit other than the data
+                                  parity (section 10)
 15     reserved                   never
 =====  =========================  ============================================
 
@@ -379,10 +383,10 @@
 
 An ordered set's kind is taken from word 0: ``00000000`` EIEOS,
 ``555555E1`` SDS, ``AAAAAAAA`` SKP, and symbol 0 of ``1E`` or ``2D`` a TS1
-or TS2. A SKP ends at its first word whose symbol 0 is ``E1``, or at the
-next block start. The SKP LFSR check compares bits 22 to 0 of the SKP_END
-word's state with the descrambler's state at the start of the SKP. The
-parity bit is not checked before the late change. The count of data
+or TS2. A SKP ends at its first word whose symbol 0 is ``E1`` or ``78``, or
+at the next block start. The SKP LFSR check compares bits 22 to 0 of the
+SKP_END word's state with the descrambler's state at the start of the SKP.
+The parity bit is checked as section 10 gives. The count of data
 blocks restarts at the first word of every SKP, one cut short included.
 
 A block with sync ``00`` or ``11`` is neither a data block nor an ordered
@@ -461,8 +465,8 @@
 -----------
 
 Each lane stores every received word except the middle words of a SKP
-ordered set: of a SKP it stores the first and the SKP_END word, so a SKP
-takes two words in the buffer whatever its length. A stored word keeps its
+ordered set: of a SKP it stores the first and the SKP_END word, standard or
+control, so a SKP takes two words in the buffer whatever its length. A stored word keeps its
 ``sync`` and ``start`` with it.
 
 6.2 Alignment
@@ -712,3 +716,42 @@
 synchronous, so the clock source must keep the skew between ``clk`` and
 ``aclk`` at the pins within 20 ps. The constraints add this skew to the
 uncertainty of every path between the two clocks.
+
+10 Control SKP and data parity
+==============================
+
+10.1 Control SKP
+----------------
+
+The receive checker takes two kinds of SKP ordered set, which differ only
+in the SKP_END word. Both SKP_END words are given in the following table.
+
+============  ========  ================================  ====================
+SKP_END       Symbol 0  Symbol 1                          Symbols 2 and 3
+============  ========  ================================  ====================
+standard      ``E1``    bit 7 parity, bits 6 to 0         ``LFSR[15:8]``,
+                        ``LFSR[22:16]``                   ``LFSR[7:0]``
+control       ``78``    bit 7 parity, bits 6 to 0 free    free
+============  ========  ================================  ====================
+
+The free bits of a control SKP_END word are not checked. In every other
+respect a control SKP is a SKP: it gives event 3, its length is checked
+(event 8), it restarts the SKP interval (event 9), it takes two words in the
+deskew buffer (section 6.1) and its first word can be taken as the marker
+(section 6.2). It carries no scrambler state, so it takes no LFSR check
+(event 10), and the descrambler holds over it as over a standard SKP.
+
+10.2 Data parity
+----------------
+
+Each lane keeps a data parity, the XOR of every bit of every data-block
+word as it was received, which is before descrambling. It clears at the
+first word of an SDS and at every SKP_END word, standard or control, so at
+a SKP_END word it covers the data blocks since the last SDS or SKP. A SKP
+cut short without a SKP_END word does not clear it.
+
+When a SKP_END word ends a SKP whose previous block was a data block, with
+or without EDS, its parity bit (bit 7 of symbol 1) is compared with the data
+parity. A difference gives event 14. The parity bit of a SKP that follows an
+ordered set is not checked. Event 14 gives no event record and is seen only
+through a counter whose ``EVENT_SEL`` field holds 14.
