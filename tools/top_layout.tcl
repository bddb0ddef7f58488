# Layout settings of the top that only the router's own commands give.

# Repairs would otherwise buffer every long net over the partitions against crosstalk, which no
# limit asks for and which filled the channels with buffers.
set_signoff_parts -noise_cures 0

# Hold repair pads only the ends that miss its margin. By default the router's repair also pads the
# ends that meet the margin, to keep slack in hand: on the top that took 5,633 delay cells at global
# route where 23 served the ends that missed, and left over 70 ps of hold slack on many port paths.
set ::hold_repair_options {-hold_missed_only}
