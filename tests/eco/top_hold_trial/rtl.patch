../top_trial/rtl.patch