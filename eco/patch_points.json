{
  "module": "dpoa_eco_patch",
  "inputs": {
    "scan_mode": "port:scan_mode",
    "core_rst_n": "port:core_rst_n",
    "lnk_rst_n": "port:lnk_rst_n",
    "core_domain_n_qn": "qn:u_core_rst_sync.domain_n",
    "lnk_domain_n_qn": "qn:u_lnk_rst_sync.domain_n",
    "bad_second_qn": "qn:u_ingress.bad_second",
    "ev_bad_packet_qn": "qn:u_ingress.ev_bad_packet",
    "drop_increment_qn[{bit}]": "qn:u_scheduler.drop_increment_q[{bit}]",
    "apb_sel": "port:apb_sel",
    "apb_enable": "port:apb_enable",
    "apb_write": "port:apb_write",
    "apb_addr[{bit}]": "port:apb_addr[{bit}]",
    "apb_ready_qn": "qn:u_registers.apb_ready",
    "rdata_8_released": "d:u_registers.apb_rdata[8]",
    "bad_packet_qn[{bit}]": "qn:u_ingress.bad_packet_count[{bit}]",
    "bad_packet_released[{bit}]": "d:u_ingress.bad_packet_count[{bit}]",
    "discard_qn[{bit}]": "qn:u_ingress.discard_count[{bit}]",
    "discard_released[{bit}]": "d:u_ingress.discard_count[{bit}]",
    "sdp_drop_qn[{bit}]": "qn:u_scheduler.sdp_drop_count[{bit}]",
    "sdp_drop_released[{bit}]": "d:u_scheduler.sdp_drop_count[{bit}]",
    "idle_qn[{bit}]": "qn:u_link.idle_count[{bit}]",
    "idle_released[{bit}]": "d:u_link.idle_count[{bit}]",
    "overflow_qn[{bit}]": "qn:u_stream_buffer.overflow_count[{bit}]",
    "overflow_released[{bit}]": "d:u_stream_buffer.overflow_count[{bit}]",
    "underrun_qn[{bit}]": "qn:u_framer.g_underrun_count[{word}].count_q[{index}]",
    "underrun_released[{bit}]": "d:u_framer.g_underrun_count[{word}].count_q[{index}]"
  },
  "outputs": {
    "rdata_8_next": "d:u_registers.apb_rdata[8]",
    "bad_packet_next[{bit}]": "d:u_ingress.bad_packet_count[{bit}]",
    "discard_next[{bit}]": "d:u_ingress.discard_count[{bit}]",
    "sdp_drop_next[{bit}]": "d:u_scheduler.sdp_drop_count[{bit}]",
    "idle_next[{bit}]": "d:u_link.idle_count[{bit}]",
    "overflow_next[{bit}]": "d:u_stream_buffer.overflow_count[{bit}]",
    "underrun_next[{bit}]": "d:u_framer.g_underrun_count[{word}].count_q[{index}]"
  }
}