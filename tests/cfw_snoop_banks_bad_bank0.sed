# cfw_snoop_tracker.sv: an earlier snoop of the same bank blocks a record in
# bank 0 only, so a second odd snoop is recorded too
s/snoop_bank\[earlier\] == snoop_bank\[slot\])/snoop_bank[earlier] == snoop_bank[slot] \&\& snoop_bank[slot] == '0)/
