# expect: SIZE 2487.220 BY 1510.960
# An outline one row taller
s/^  SIZE 2487.220 BY 1509.600 ;/  SIZE 2487.220 BY 1510.960 ;/
