# file: rtl/sram_1024x32.sv
# expect: READ: read 800 gave
# Macro select: the select follows the chip select of the present cycle in
# place of the registered read, so a read of the other macro in the next
# cycle switches the word still in use.
s/^  assign word = word_high ? high_word : low_word;/  assign word = high_cs ? high_word : low_word;/
