--- a/model/jd_model.py
+++ b/model/jd_model.py
@@ -42,6 +42,11 @@
 REG_CHIPS = 0x10
 REG_USER = 0x20
 
+ID_VALUE = 0x4A440101
+
+STATUS_SLOTS_SHIFT = 4
+STATUS_SLOTS_MASK = 0x3 << STATUS_SLOTS_SHIFT
+
 FLAG_TAG_ERR = 1 << 0
 FLAG_CHE_BUSY = 1 << 1
 FLAG_STROBE_BUSY = 1 << 2
