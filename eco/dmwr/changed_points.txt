# Register inputs that release 1.1 changes, and the register it adds
# (5 lanes: status and reason bits of the header and the two tags; the
# reply bits of ID bit 0 and CONTROL bit 1)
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
changed u_control_registers.cfg_rsp_data[0]$_DFFE_PP_ D
changed u_control_registers.cfg_rsp_data[1]$_DFFE_PP_ D
added u_control_registers.dmwr_enable$_DFFE_PP_
