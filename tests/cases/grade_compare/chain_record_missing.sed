# The model's record 12 of the short_payload case (slot 5 of 22 cycles, frame 6) left out
13d
