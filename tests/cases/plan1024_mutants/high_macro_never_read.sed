# file: rtl/sram_1024x32.sv
# expect: READ: read 800 gave
# The 2:1 select always takes the low macro's read register.
s/^  assign word = word_high ? high_word : low_word;/  assign word = low_word;/
