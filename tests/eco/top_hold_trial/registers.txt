../top_trial/registers.txt