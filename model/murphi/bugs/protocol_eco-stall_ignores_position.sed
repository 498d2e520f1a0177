# Stall test looks at the page only, not at the sequencer's position
s/& (!run_active | (page_of(address) = seq_page & offset_of(address) < seq_passed));/\& (!run_active | page_of(address) = seq_page);/
