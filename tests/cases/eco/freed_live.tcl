# expect: freed cell _27834_ still drives
# A patch that takes a cell whose output still feeds live logic as freed
take {_27834_}
keep_pin {_27834_} A {_02070_}
keep_pin {_27834_} Y {_02071_}
