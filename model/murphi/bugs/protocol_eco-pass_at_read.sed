# Sequencer passes a line when it reads it, before its write
/^  push_request(SEQ_READ, 0, line_of(seq_page, seq_offset), 0);$/a\
  seq_passed := seq_offset + 1;
