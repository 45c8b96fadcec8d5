# expect: each island holds one
# An island with a fifth repeater, over the most that an island takes
/^    - spare_49_rep4 /{p;s/_rep4 /_rep5 /}
