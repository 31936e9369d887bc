# cfw_violation_log.sv: a clear of COUNT drops the events that act at its edge
s/count\[cause\] <= 32'(cause_hits\[cause\]);/count[cause] <= '0;/
