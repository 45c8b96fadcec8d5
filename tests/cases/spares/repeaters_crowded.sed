# expect: each island holds one
# Islands with a fifth repeater, over the most that an island takes
/^    - spare_[0-9]*_rep4 /{p;s/_rep4 /_rep5 /}
