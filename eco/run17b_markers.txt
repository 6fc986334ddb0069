# Router-rule markers of sign-off's routing check on the late change's run 17b layout, made by make eco-marker-list
Corner Spacing/M2: eco_net_129 and u_reg_file/_0248_ at 27.913 49.851 um
Corner Spacing/M2: u_ingress/_03667_ and u_ingress/net20377 at 60.421 37.125 um
Corner Spacing/M2: u_reg_file/_0901_ and u_reg_file/net25193 at 35.537 15.255 um
Corner Spacing/M2: u_tracker/_1827_ and u_tracker/net25281 at 51.844 175.365 um
Corner Spacing/M3: u_flow_control/_2361_ and u_flow_control/net22304 at 30.015 53.017 um
Lef58EolKeepOut/M4: act_drop and net22291 at 45.044 95.808 um
Lef58EolKeepOut/M4: act_drop and net22291 at 45.044 95.820 um
Lef58EolKeepOut/M4: act_drop and net22291 at 45.044 95.832 um
Lef58SpacingEndOfLine/M4: act_drop and net22291 at 45.044 95.820 um
