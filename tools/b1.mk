# Layout tool for the B1 stages, on a thread count of their own

B1_PNR = $(PNR_TOOL) -no_init -no_splash -exit -threads $(B1_THREADS)
