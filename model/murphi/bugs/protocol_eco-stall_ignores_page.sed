# Stall test looks at the line offset only, so other pages are looked up during a run
s/& (!run_active | (page_of(address) = seq_page & offset_of(address) < seq_passed));/\& (!run_active | offset_of(address) < seq_passed);/
