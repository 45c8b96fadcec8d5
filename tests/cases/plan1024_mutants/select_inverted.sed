# file: rtl/sram_1024x32.sv
# expect: cfg_ack or cfg_rdata unknown
# Macro select: the registered select takes the other macro's word.
s/^  assign word = word_high ? high_word : low_word;/  assign word = word_high ? low_word : high_word;/
