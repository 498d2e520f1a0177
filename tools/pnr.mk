# Router command for the layout stages

PNR = laypnr -exit -no_splash -threads $(or $(THREADS),8)
