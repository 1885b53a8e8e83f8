Fixes: the overrun flag (STATUS[5]) stayed set from an earlier run until CLEAR, so software that keeps OVERRUNS counting across runs and starts each run without CLEAR saw an overrun in every run after the first.
Change: a START takes the overrun flag back to 0. OVERRUNS keeps counting until CLEAR or rst_n, and a single run, as the workload bench runs it, is unchanged.
Changed register u_buffer.overrun_flag (clk, rst_sync_n): 0 on u_engine.clear, else 1 on an overrun, else 0 on u_engine.start_pulse, else held.
The cone reads the run state from the next states of u_engine.eng_status[0] (not stopped) and u_engine.eng_status[1] (stopping), marked with keep, since every net of u_engine.state[1] carries 8 loads, the kit's fanout limit.
Gates, about 12: NAND, NOR, INV, AOI22 and OAI21 spares for the overrun term and the flag. The release's A21O of the flag's next state is left without a load and is tied off to a tielo 44 um away.
