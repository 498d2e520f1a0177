# Write passes an older unsent write of its line
s/^      & !older_unsent_write(slot.address, index)$/      \& true/
