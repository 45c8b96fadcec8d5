# expect: rep: 1 repeaters
# Every repeater spare but one removed
/^    - spare_[0-9]*_rep[0-9]* /{/^    - spare_27_rep /!d}
