# Write passes an older unsent read of its line
s/^      & !older_unsent_read(slot.address, index)$/      \& true/
