# The table states a cycle of latency on viol_flag that the grade lacks.
s/^viol_flag        0$/viol_flag        1/
