# Points that the byte-enable order rule changes: status, reason and tags of
# each lane, the read data bits of ID (bit 1) and CONTROL (bit 2), and CONTROL bit 2
added u_control_registers.be_check_enable$_DFFE_PP_
changed g_lane[0].u_rule.hdr_data[187]$_DFF_P_ D
changed g_lane[0].u_rule.hdr_data[188]$_DFF_P_ D
changed g_lane[0].u_rule.hdr_data[189]$_DFF_P_ D
changed g_lane[0].u_rule.hdr_data[190]$_DFF_P_ D
changed g_lane[0].u_rule.hdr_data[191]$_DFF_P_ D
changed g_lane[0].u_rule.tag_malformed$_DFF_P_ D
changed g_lane[0].u_rule.tag_unsupported$_DFF_P_ D
changed g_lane[1].u_rule.hdr_data[187]$_DFF_P_ D
changed g_lane[1].u_rule.hdr_data[188]$_DFF_P_ D
changed g_lane[1].u_rule.hdr_data[189]$_DFF_P_ D
changed g_lane[1].u_rule.hdr_data[190]$_DFF_P_ D
changed g_lane[1].u_rule.hdr_data[191]$_DFF_P_ D
changed g_lane[1].u_rule.tag_malformed$_DFF_P_ D
changed g_lane[1].u_rule.tag_unsupported$_DFF_P_ D
changed g_lane[2].u_rule.hdr_data[187]$_DFF_P_ D
changed g_lane[2].u_rule.hdr_data[188]$_DFF_P_ D
changed g_lane[2].u_rule.hdr_data[189]$_DFF_P_ D
changed g_lane[2].u_rule.hdr_data[190]$_DFF_P_ D
changed g_lane[2].u_rule.hdr_data[191]$_DFF_P_ D
changed g_lane[2].u_rule.tag_malformed$_DFF_P_ D
changed g_lane[2].u_rule.tag_unsupported$_DFF_P_ D
changed g_lane[3].u_rule.hdr_data[187]$_DFF_P_ D
changed g_lane[3].u_rule.hdr_data[188]$_DFF_P_ D
changed g_lane[3].u_rule.hdr_data[189]$_DFF_P_ D
changed g_lane[3].u_rule.hdr_data[190]$_DFF_P_ D
changed g_lane[3].u_rule.hdr_data[191]$_DFF_P_ D
changed g_lane[3].u_rule.tag_malformed$_DFF_P_ D
changed g_lane[3].u_rule.tag_unsupported$_DFF_P_ D
changed g_lane[4].u_rule.hdr_data[187]$_DFF_P_ D
changed g_lane[4].u_rule.hdr_data[188]$_DFF_P_ D
changed g_lane[4].u_rule.hdr_data[189]$_DFF_P_ D
changed g_lane[4].u_rule.hdr_data[190]$_DFF_P_ D
changed g_lane[4].u_rule.hdr_data[191]$_DFF_P_ D
changed g_lane[4].u_rule.tag_malformed$_DFF_P_ D
changed g_lane[4].u_rule.tag_unsupported$_DFF_P_ D
changed u_control_registers.cfg_rsp_data[1]$_DFFE_PP_ D
changed u_control_registers.cfg_rsp_data[2]$_DFFE_PP_ D
