# expect: SIZE 2742.060 BY 1837.360
# An outline one row taller
s/^  SIZE 2742.060 BY 1836.000 ;/  SIZE 2742.060 BY 1837.360 ;/
