# Straddling minor written in its low macro only
/data_high\[at_write.way\].minor1_high := at_write.minor \/ 2;/d
