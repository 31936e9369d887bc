# cfw_snoop_tracker.sv: the bank of a tag taken from bit 1 instead of bit 0
s/return BANK_BITS'(tag % TAG_BITS'(BANKS));/return BANK_BITS'(tag[1]);/
