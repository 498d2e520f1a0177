# A write at the top minor takes a counter instead of waiting
s/^      & cache_block.minor\[offset_of(slot.address)\] < MINOR_MAX$/      \& true/
