--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -39,3 +39,28 @@
 crowded     1      0         8          0xFF      7/430, 4/227, 2/430, 1/225, 1/240, 3/350, 6/407, 4/430
 ties        2      0         8          0xFF      1/214, 0/300, 0/325, 2/2, 1/102, 4/214, 3/300, 5/300
 =========== ====== ========= ========== ========= ======================================================
+
+Some cases also hold the reports of the same run with CFAR_FLOOR written to F
+after the case's writes (``expect_reports_floor_F.hex``). The generator checks
+that each of them equals the case's own reports less those below F, with the
+ranks and the last flag renumbered.
+
+- ``basic`` at 2652: Exactly the weakest report's power, so all three reports are kept.
+- ``basic`` at 13279: One above the strongest candidate, so the run gives the none report.
+- ``equal_beams`` at 1845: One above the only candidate, at beam 0, so the run gives the none report.
+- ``multipath`` at 5000: Between the third and the fourth report, so three are kept.
+- ``crowded`` at 9330: Exactly the twins' power, so both twins are kept, five reports in all.
+- ``crowded`` at 9331: One above the twins' power, so they are dropped and three are kept.
+- ``plateau`` at 65535: Exactly the saturated power, so the plateau report is kept.
+
+=========== ========== =================================
+Case        CFAR_FLOOR Reports (beam/delay)
+=========== ========== =================================
+basic       2652       2/137, 5/137, 7/137
+basic       13279      none
+multipath   5000       1/60, 5/75, 6/311
+plateau     65535      3/200
+equal_beams 1845       none
+crowded     9330       7/430, 4/227, 2/430, 1/225, 1/240
+crowded     9331       7/430, 4/227, 2/430
+=========== ========== =================================
--- /dev/null
+++ b/tests/cases/basic/expect_reports_floor_13279.hex
@@ -0,0 +1,2 @@
+0018000000000000
+FFFFFFFFFFFFFFFF
--- /dev/null
+++ b/tests/cases/basic/expect_reports_floor_2652.hex
@@ -0,0 +1,4 @@
+0001224CF7800398
+0022A24401400398
+0053A24297000398
+FFFFFFFFFFFFFFFF
--- /dev/null
+++ b/tests/cases/crowded/expect_reports_floor_9330.hex
@@ -0,0 +1,6 @@
+0003EB9BAA001515
+002238CED3801599
+00416B8BA6801515
+0060B8491C8015CD
+0090BC091C801AAA
+FFFFFFFFFFFFFFFF
--- /dev/null
+++ b/tests/cases/crowded/expect_reports_floor_9331.hex
@@ -0,0 +1,4 @@
+0003EB9BAA001515
+002238CED3801599
+00516B8BA6801515
+FFFFFFFFFFFFFFFF
--- /dev/null
+++ b/tests/cases/equal_beams/expect_reports_floor_1845.hex
@@ -0,0 +1,2 @@
+0018000000000000
+FFFFFFFFFFFFFFFF
--- /dev/null
+++ b/tests/cases/multipath/expect_reports_floor_5000.hex
@@ -0,0 +1,4 @@
+00008F0BAA800977
+002292C819800985
+00534DC7E1800696
+FFFFFFFFFFFFFFFF
--- /dev/null
+++ b/tests/cases/plateau/expect_reports_floor_65535.hex
@@ -0,0 +1,2 @@
+0015B23FFFC0299B
+FFFFFFFFFFFFFFFF
