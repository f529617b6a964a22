set pixel_inputs [get_ports {pix_l_tdata[*] pix_l_tvalid pix_l_tlast pix_l_tuser pix_r_tdata[*] pix_r_tvalid pix_r_tlast pix_r_tuser}]
set pixel_outputs [get_ports {pix_l_tready pix_r_tready}]
set result_inputs [get_ports res_tready]
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set reset_inputs [get_ports {rst_core_n rst_ahb_n}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# drivers and loads come before any port delay, which may time the design
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $pixel_inputs
set_load 3 $pixel_outputs

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $result_inputs
set_load 5 $result_outputs

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ahb_inputs
set_load 5 $ahb_outputs

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
set_load 5 $scan_outputs
