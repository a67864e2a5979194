+test=held_start
+test=apb_reset_status
