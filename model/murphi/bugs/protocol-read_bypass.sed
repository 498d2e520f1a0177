# Read passes an older write to its line
s/& !older_write_on(slot.address, slot.number)/\& true/
