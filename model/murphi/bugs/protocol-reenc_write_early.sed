# Sequencer writes a line past an older unsent read
s/seq_state = SEQ_WRITE_WAIT & !older_unsent_read(line_of(seq_page, seq_offset), slot_count)/seq_state = SEQ_WRITE_WAIT/
