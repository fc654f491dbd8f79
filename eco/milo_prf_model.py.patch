--- a/model/milo_prf_model.py
+++ b/model/milo_prf_model.py
@@ -12,6 +12,12 @@
 SLOTS = 4
 NUM_CKPTS = 128
 
+# identification word at debug address 0x110, from release 1.3
+PART_NUMBER = 0x4D50
+REVISION_MAJOR = 1
+REVISION_MINOR = 3
+IDENTIFICATION = PART_NUMBER << 16 | REVISION_MAJOR << 4 | REVISION_MINOR
+
 
 @dataclass
 class Slot:
@@ -387,6 +393,8 @@
                 value |= state.free_list[pointer.index] << (8 * position)
                 pointer = pointer.step()
             return 0, value
+        if address == 0x110:
+            return 0, IDENTIFICATION
         if 0x200 <= address < 0x200 + 4 * state.length:
             return 0, state.free_list[(address - 0x200) >> 2]
         return 3, 0
