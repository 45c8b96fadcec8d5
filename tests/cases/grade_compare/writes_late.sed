# The model's first record of the tracking case a cycle later
1s/^00000b89/00000b8a/
