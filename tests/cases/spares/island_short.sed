# expect: each island holds one
# An island that has lost its multiplexer
/^    - spare_00_mux2 /d
