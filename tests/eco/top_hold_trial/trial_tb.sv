../top_trial/trial_tb.sv