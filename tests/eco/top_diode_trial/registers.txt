new u_queue.lost_flag
changed u_engine.eng_status[5]
