# cfw_snoop_tracker.sv: a snoop is in range below tag 384, the limit of the
# 384-tag design, instead of below TRACKER_TAGS
s/snoop_in_range\[slot\] = {1'b0, snoop_tag\[slot\]} < TAG_LIMIT;/snoop_in_range[slot] = {1'b0, snoop_tag[slot]} < (TAG_BITS + 1)'(384);/
