changed u_buffer.overrun_flag
next u_engine.running_next u_engine.eng_status[0]
next u_engine.stopping_next u_engine.eng_status[1]
