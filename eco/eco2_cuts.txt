# Where the patch meets release 2.0's routed chip. A source is the net on the
# named pin; a load is the pin that leaves its released net for the patch's
# output. The spare flops keep their own clock net.
clk                 clock
rst_n               source  u_regs.err[8]$_DFF_PN0_        RESET_B
fit_done_n          source  remap20633                     Y
fit_valid           source  u_fitter.u_engine.fit_status[0]$_DFFE_PN0P_  Q
status_sel[0]       source  u_regs.status_sel[0]$_DFFE_PN0P_  Q
status_sel[1]       source  u_regs.status_sel[1]$_DFFE_PN0P_  Q
status_sel[2]       source  u_regs.status_sel[2]$_DFFE_PN0P_  Q
status_sel[3]       source  u_regs.status_sel[3]$_DFFE_PN0P_  Q
cmd_addr[0]         source  u_host_rx.cmd_addr[0]$_DFFE_PN0P_  Q
cmd_addr[1]         source  u_host_rx.cmd_addr[1]$_DFFE_PN0P_  Q
cmd_addr[2]         source  u_host_rx.cmd_addr[2]$_DFFE_PN0P_  Q
cmd_addr[3]         source  u_host_rx.cmd_addr[3]$_DFFE_PN0P_  Q
cmd_addr[4]         source  u_host_rx.cmd_addr[4]$_DFFE_PN0P_  Q
cmd_addr[5]         source  u_host_rx.cmd_addr[5]$_DFFE_PN0P_  Q
cmd_addr[6]         source  u_host_rx.cmd_addr[6]$_DFFE_PN0P_  Q
cmd_addr[7]         source  u_host_rx.cmd_addr[7]$_DFFE_PN0P_  Q
choice              source  _51057_                        Y
choice_eco          load    load_slew5416                  A
read_low_n[0]       source  _48711_                        Y
read_low_n[1]       source  remap20810                     Y
read_low_n[2]       source  _48796_                        Y
read_low_n[3]       source  _48811_                        Y
read_low_n[4]       source  _48829_                        Y
read_low_n[5]       source  remap17029                     Y
read_low_n[6]       source  _48857_                        Y
read_low_n[7]       source  _48869_                        Y
read_low_n_eco[0]   load    remap20898                     A2
read_low_n_eco[1]   load    _48770_                        A1
read_low_n_eco[2]   load    remap20939                     A1
read_low_n_eco[3]   load    _48813_                        A1
read_low_n_eco[4]   load    _48830_                        A2
read_low_n_eco[5]   load    _48845_                        A1
read_low_n_eco[6]   load    _48858_                        A2
read_low_n_eco[7]   load    _48873_                        A1
