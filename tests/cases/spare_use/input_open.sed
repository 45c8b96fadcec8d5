# expect: every input of a used spare is connected
# Every used OAI spare on a patch net has its A2 input taken off that net
/^    - eco_r1_/s/ ( spare_[0-9]*_oai21 A2 )//
