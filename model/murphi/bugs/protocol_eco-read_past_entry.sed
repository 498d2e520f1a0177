# Sequencer reads a line past a write taken before the trigger
s/^  seq_state = SEQ_READ_WAIT & !any_write_on(line_of(seq_page, seq_offset))$/  seq_state = SEQ_READ_WAIT/
