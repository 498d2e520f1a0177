This file was cut off before its header.
