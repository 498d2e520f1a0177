# Five requests, minors 0 to 2 and the trigger at 1, to reach the top minor during a run
# The initialization command, the key load and the reset are left out at this size
s/^  MINOR_MAX: 3;$/  MINOR_MAX: 2;/
s/^  TRIGGER: 2;$/  TRIGGER: 1;/
s/^  REQUESTS: 4;$/  REQUESTS: 5;/
s/^  !init_pending & !load_pending & reenc_held()$/  false/
s/^  reenc_held() & reset_ready$/  false/
s/^  !load_pending & load_ready & !init_pending$/  false/
/^cover "a key load waits for a request that waits for its line"$/,/^  & offset_of(slots\[next_lookup()\].address) >= seq_passed;$/d
/^cover "a key load waits for a request to the other page behind a run"$/,/^  & page_of(slots\[next_lookup()\].address) != seq_page;$/d
/^cover "requests are taken again after a key load"$/,/^  !load_ready & !load_pending & slot_count > 0;$/d
/^cover "a write takes the trigger minor while the initialization command waits"$/,/^  !isundefined(trigger_result) & trigger_result = TRIGGER_DRAIN;$/d
/^cover "the initialization command waits for a run"$/,/^  init_pending & run_active;$/d
/^liveness "every re-encryption can end"$/,/^  !reenc_held();$/d
/^  lookup_state = REENC_WAIT & !reenc_early & !run_active;$/a\
\
cover "a write meets the top minor during a run of its page"\
\  lookup_state = REENC_WAIT & run_active;
