# The model's first record of the late_payload case, the second of its chain, a cycle later
1s/^00000992/00000993/
