# Slots keep priority over the sequencer for the cipher
s/^  next_pad_slot() < SLOTS & !(seq_wants_pads() & seq_turn)$/  next_pad_slot() < SLOTS/
s/^  seq_wants_pads() & !(next_pad_slot() < SLOTS & !seq_turn)$/  seq_wants_pads() \& next_pad_slot() = SLOTS/
