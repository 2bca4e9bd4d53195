+test=polarity_resets
+test=polarity_write
+test=polarity_workload
