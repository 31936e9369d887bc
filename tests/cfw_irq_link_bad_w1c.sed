# cfw_regs.sv: a write of 1 to IRQ_STATUS clears its bit even when an event of
# the same cause acts at the same edge (the clear wins)
s/irq_status <= (irq_status & ~irq_clear) | cause_event\[CAUSES-1:1\];/irq_status <= (irq_status | cause_event[CAUSES-1:1]) \& ~irq_clear;/
