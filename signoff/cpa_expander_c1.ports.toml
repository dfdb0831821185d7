# Written by flow/c1/port_budgets.py from the C0 top's final netlist and SS parasitics from its sign-off run and the C0 partitions' SS views.

[[timing.port]]
name = "cfg_surface_base[0]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "cfg_surface_base[2]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "cfg_surface_base[3]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "cfg_surface_base[6]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "cfg_surface_pitch[6]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "cfg_surface_pitch[7]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "cfg_surface_pitch[10]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "cfg_surface_pitch[12]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[0]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[1]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[2]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[4]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[5]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[6]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[7]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[8]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[9]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[11]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[12]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[15]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[16]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[17]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[22]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[23]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[25]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[27]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[30]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[31]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[38]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[40]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[45]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[46]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[48]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[51]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[54]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[55]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[57]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[58]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[59]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[61]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[62]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[63]"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = "req_data[67]"
driver = "INVx1_ASAP7_75t_R"
