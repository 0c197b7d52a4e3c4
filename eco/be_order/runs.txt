- +test=dmwr
+test=control_bits
