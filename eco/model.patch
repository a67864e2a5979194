--- a/model/chest_model.py
+++ b/model/chest_model.py
@@ -200,3 +200,47 @@
         cov_beats += cov_symbol_beats(outputs)
 
     return matrix_beats, cov_beats
+
+
+# Registers of interface version 2
+
+INTERFACE_VERSION = 2
+ADDR_CTRL, ADDR_K, ADDR_RB_COUNT, ADDR_STATUS, ADDR_INFO = 0x000, 0x004, 0x008, 0x00C, 0x010
+ACCESS_ERR = 1 << 10
+
+
+def strobed(data, strobe):
+    mask = 0
+    for byte in range(4):
+        if strobe >> byte & 1:
+            mask |= 0xFF << (8 * byte)
+    return data & mask
+
+
+def k_write(k, data, strobe):
+    """Return (new K, refused) for a write to K."""
+    if strobed(data, strobe) >> 3:
+        return k, True
+    return (data & 7 if strobe & 1 else k), False
+
+
+def rb_count_write(rb_count, data, strobe):
+    """Return (new RB_COUNT, refused) for a write to RB_COUNT."""
+    word = strobed(data, strobe) | (rb_count & 0xFF if not strobe & 1 else 0) \
+        | (rb_count & 0x100 if not strobe & 2 else 0)
+    if word == 0 or word > 256:
+        return rb_count, True
+    return word, False
+
+
+def access_err_after(access_err, refused, write_status, data, strobe):
+    """Return ACCESS_ERR after an access that completes."""
+    if refused:
+        return True
+    if write_status and strobe & 2 and data & ACCESS_ERR:
+        return False
+    return access_err
+
+
+def info_word(lanes):
+    return INTERFACE_VERSION << 8 | lanes
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -82,6 +82,28 @@
     return [word & 0xFFFFFF, word >> 168], [0x7FF800, 0xFFF001]
 
 
+# Registers of interface version 2
+def check_k_writes():
+    return ([model.k_write(5, value, 0xF) for value in (0, 7, 8, 0xFFFFFFFA)]
+            + [model.k_write(5, 0x0100, 0x1), model.k_write(5, 0x0100, 0x2), model.k_write(5, 0x0006, 0x0)],
+            [(0, False), (7, False), (5, True), (5, True), (0, False), (5, True), (5, False)])
+
+
+def check_access_err():
+    return ([model.access_err_after(False, True, False, 0, 0),
+             model.access_err_after(True, False, True, 0x400, 0x2),
+             model.access_err_after(True, False, True, 0x400, 0x1),
+             model.access_err_after(True, False, True, 0x000, 0x2),
+             model.access_err_after(True, False, False, 0x400, 0x2),
+             model.info_word(6)],
+            [True, False, True, True, True, 0x206])
+
+
+def check_rb_count_writes():
+    return ([model.rb_count_write(217, value, 0xF) for value in (0, 1, 256, 257)],
+            [(217, True), (1, False), (256, False), (217, True)])
+
+
 CHECKS = [
     ("interpolation at an interior pair", check_interior),
     ("interpolation at the lower band edge", check_lower_edge),
@@ -94,6 +116,9 @@
     ("first symbol after a start", check_first_symbol),
     ("new covariance passes at k = 0", check_new_value_passes_at_k0),
     ("residual beat packing", check_resid_packing),
+    ("K writes of version 2", check_k_writes),
+    ("ACCESS_ERR set and clear", check_access_err),
+    ("RB_COUNT writes", check_rb_count_writes),
 ]
 
 
