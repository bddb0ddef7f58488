# Layout settings of the top that only the router's own commands give.

# Repairs would otherwise buffer every long net over the partitions against crosstalk, which no
# limit asks for and which filled the channels with buffers.
set_signoff_parts -noise_cures 0
