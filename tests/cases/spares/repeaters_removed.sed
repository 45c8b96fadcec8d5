# expect: rep: 1 repeaters
# Every repeater spare but the first removed
/^    - spare_[0-9]*_rep[0-9]* /{
x
/^kept$/{x;d}
s/^.*$/kept/
x
}
