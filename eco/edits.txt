# interface revision 3 in metal on the 2.0 netlist, with nets as the 2.0 final database names them.
# the flops of 2.0 have only QN, so each register's QN net carries its complement

# ERR_LOG overrun register:
# next = !rst_core & ((overrun & !err_log_clear) | (error_valid & err_valid_q & !err_log_clear & !err_log_repeat))
# _067093_ error_valid, _011708_ err_valid_q & !err_log_clear, _067089_ !err_log_repeat, _011707_ err_log_clear,
# net6589 !rst_core
cell overrun_set_n NAND3x1 A=_067093_ B=_011708_ C=_067089_ Y=eco_overrun_set_n
cell overrun_set INVx1 A=eco_overrun_set_n Y=eco_overrun_set
cell overrun_hold NOR2x1 A=eco_overrun_n B=_011707_ Y=eco_overrun_hold
cell overrun_next AO22x1 A1=net6589 A2=eco_overrun_hold B1=net6589 B2=eco_overrun_set Y=eco_overrun_next
cell overrun SDFHx1 D=eco_overrun_next SI=chain SE=chain QN=eco_overrun_n
chain overrun

# ERR_LOG bit 29 read: r_data_q[29] takes (ERR_LOG selected & err_valid_q & overrun) | counters' bit 29 from a spare
# in place of the inverter _113938_, which is left dead
# _050502_ !(ERR_LOG selected & err_valid_q), _050586_ !(counters' bit 29), _010761_ the D net of r_data_q[29]
dead _113938_
cell read_overrun OAI22x1 A1=_050502_ A2=eco_overrun_n B1=_050586_ B2=low Y=_010761_

# ID bit 0 read: r_data_q[0] takes its 2.0 input or ID selected
# _010790_ the 2.0 input of r_data_q[0], _050505_ !(ID selected)
cell read_id_n INVx1 A=_010790_ Y=eco_read_id_n
cell read_id NAND2x1 A=eco_read_id_n B=_050505_ Y=eco_read_data_0
pin u_axi.r_data_q[0] D eco_read_data_0
