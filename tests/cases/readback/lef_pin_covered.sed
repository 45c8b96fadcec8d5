# view: lef
# expect: pin cfg_ack lies under an obstruction on met3
/^    LAYER met3 ;$/a\      RECT 0.000 0.000 2742.060 1836.000 ;
