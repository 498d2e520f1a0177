# Renewal copies the words read in cycle 3, with no re-read after the trigger
s/^\( *\)reread := 2;$/\1reread := 0;/
