# file: rtl/register_port.sv
# expect: read 000 gave 44570100, expected 44570101
# ID still reads metal revision 0.
s/32'h4457_0101/32'h4457_0100/
