# ----------------------------------------------------------------------------
# drill_a.tcl    a correlator gate rebuilt from spare gates
# ----------------------------------------------------------------------------

# The xnor2 that forms bit 4 of the correlation product of history word 76
# and the pattern becomes a spare xor2 and a spare inverter. The original
# stays in place with its output unloaded.
set gate _34723_
set xor [spare xor2 $gate]
set inv [spare inv $gate]

reconnect $xor A [tap [net_of $gate A]]
reconnect $xor B [tap [net_of $gate B]]
reconnect $xor X [new_net eco_a_product_n]
reconnect $inv A eco_a_product_n
reconnect $inv Y [new_net eco_a_product]
foreach load [loads_of $gate Y] {
    reconnect {*}$load eco_a_product
}
