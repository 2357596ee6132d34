--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -433,8 +433,12 @@
 0x18     ``CORRECTIONS``   RO     0         Correction result packets granted
 ======== ================= ====== ========= =====================================
 
-``TIMEOUT`` and ``GRACE`` must lie from 1 to 32,767. ``BIST_CONTROL`` reads
-back 0. ``BIST_STATUS`` holds the following bits.
+``TIMEOUT`` and ``GRACE`` should lie from 1 to 32,767. From release 1.3
+the core takes a value of 0 as 1 and a value above 32,767 as 32,767, for
+each of the two registers, while the register reads back the value
+written. Before release 1.3 the core took the value as written, so a
+deadline more than 32,768 cycles ahead read as already passed.
+``BIST_CONTROL`` reads back 0. ``BIST_STATUS`` holds the following bits.
 
 =========== ================================================================
 Bits        Use
@@ -452,7 +456,8 @@
 
 The core works from a copy of ``CONTRIBUTORS``, ``TIMEOUT``, ``GRACE`` and the
 BIST start, which is renewed continuously through a request and acknowledge
-handshake. A write reaches the core within 64 ``clk`` cycles. After a core
+handshake. From release 1.3 the copies of ``TIMEOUT`` and ``GRACE`` are
+held to 1 to 32,767 as section 8.2 gives. A write reaches the core within 64 ``clk`` cycles. After a core
 reset the core takes a fresh copy before it raises ``in_ready``.
 
 9. Memory BIST
@@ -521,3 +526,6 @@
 The RTL is frozen at commit f6cab22, the RTL that the first full layout
 pass was built from. From then on an RTL change needs a reason from a
 report, a review or a failing test, written in its commit and in ``runs/``.
+
+Release 1.3 adds one change as an ECO on release 1.2's layout: the core
+holds ``TIMEOUT`` and ``GRACE`` to 1 to 32,767 (section 8.2).
