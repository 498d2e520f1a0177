# Read also waits for younger writes to its line
s/& !older_write_on(slot.address, slot.number)/\& !any_write_on(slot.address)/
