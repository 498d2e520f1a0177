# Sequencer starts its first line with reads looked up before the renewal unsent
s/^  seq_state = SEQ_WAIT_READS & !any_unsent_read()$/  seq_state = SEQ_WAIT_READS/
