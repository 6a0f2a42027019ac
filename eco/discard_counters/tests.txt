+test=workload
+test=core_reset
+test=control_reset
+test=header_errors +then=discard
+test=backpressure
+test=corners
+test=bin_edges
+test=table_writes
+test=late_last
+test=registers
+test=random +seed=1
+test=random +seed=2
