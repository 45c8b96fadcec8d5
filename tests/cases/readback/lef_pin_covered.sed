# view: lef
# expect: pin cfg_ack lies under an obstruction on met3
/^    LAYER met3 ;$/a\      RECT 0.000 0.000 5000.000 5000.000 ;
