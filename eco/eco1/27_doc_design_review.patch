--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -134,6 +134,16 @@
        alone. The released bitmap is copied into flip-flops at the grant and
        used only for the duplicate check.
      - ``deadline`` run (correction headers), reference model test.
+   * - 15
+     - A ``TIMEOUT`` or ``GRACE`` outside 1 to 32,767 was left open. Deadlines
+       are compared as signed 16-bit differences, so 0 or 40,000 expired
+       every slot at the next scan visit, and a ``GRACE`` of 0 or above
+       32,768 closed each correction window at once.
+     - serious
+     - From release 1.3 the core takes 0 as 1 and a value above 32,767 as
+       32,767, and the register reads back the value written (ECO 1).
+     - ``config_range`` run, which fails on release 1.2's RTL, reference
+       model test.
 
 
 2. Clock structure
