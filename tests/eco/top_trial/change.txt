Fixes: a record lost to a full detection queue was counted in LOST but set no STATUS bit, so software that polls STATUS[5] for lost data missed lost detections.
Change: STATUS[5] now reports lost data of both kinds, a sample overrun or a lost record, until CLEAR or rst_n.
New register u_queue.lost_flag (clk, rst_sync_n): 0 on u_engine.clear, else 1 on u_queue.lost_seen, else held.
Changed register u_engine.eng_status[5]: u_buffer.overrun_flag | u_queue.lost_flag.
Gates, about 4: two NOR2 for lost_flag, NOR2 and INV for eng_status[5]. The change joins the detection queue to the engine control's status register. It reaches hclk only through the existing status snapshot transfer, whose request and acknowledge pass the existing sync_2ff instances, and adds nothing on hclk.
