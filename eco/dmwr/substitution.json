{
 "module": "dmwr_class_type",
 "instances": [
  {
   "points": "g_lane[0].u_rule.",
   "inputs": {
    "tlp_type[0]": "g_lane[0].u_extract.ext_dw0[24]$_DFF_P_",
    "tlp_type[1]": "g_lane[0].u_extract.ext_dw0[25]$_DFF_P_",
    "tlp_type[2]": "g_lane[0].u_extract.ext_dw0[26]$_DFF_P_",
    "tlp_type[3]": "g_lane[0].u_extract.ext_dw0[27]$_DFF_P_",
    "tlp_type[4]": "g_lane[0].u_extract.ext_dw0[28]$_DFF_P_",
    "tlp_type[5]": "g_lane[0].u_extract.ext_dw0[29]$_DFF_P_",
    "tlp_type[6]": "g_lane[0].u_extract.ext_dw0[30]$_DFF_P_",
    "tlp_type[7]": "g_lane[0].u_extract.ext_dw0[31]$_DFF_P_",
    "dmwr_enable": "u_control_registers.dmwr_enable$_DFFE_PP_"
   },
   "outputs": {
    "class_type[0]": "tlp_type[0]",
    "class_type[1]": "tlp_type[1]",
    "class_type[2]": "tlp_type[2]",
    "class_type[3]": "tlp_type[3]",
    "class_type[4]": "tlp_type[4]",
    "class_type[5]": "tlp_type[5]",
    "class_type[6]": "tlp_type[6]",
    "class_type[7]": "tlp_type[7]"
   }
  },
  {
   "points": "g_lane[1].u_rule.",
   "inputs": {
    "tlp_type[0]": "g_lane[1].u_extract.ext_dw0[24]$_DFF_P_",
    "tlp_type[1]": "g_lane[1].u_extract.ext_dw0[25]$_DFF_P_",
    "tlp_type[2]": "g_lane[1].u_extract.ext_dw0[26]$_DFF_P_",
    "tlp_type[3]": "g_lane[1].u_extract.ext_dw0[27]$_DFF_P_",
    "tlp_type[4]": "g_lane[1].u_extract.ext_dw0[28]$_DFF_P_",
    "tlp_type[5]": "g_lane[1].u_extract.ext_dw0[29]$_DFF_P_",
    "tlp_type[6]": "g_lane[1].u_extract.ext_dw0[30]$_DFF_P_",
    "tlp_type[7]": "g_lane[1].u_extract.ext_dw0[31]$_DFF_P_",
    "dmwr_enable": "u_control_registers.dmwr_enable$_DFFE_PP_"
   },
   "outputs": {
    "class_type[0]": "tlp_type[0]",
    "class_type[1]": "tlp_type[1]",
    "class_type[2]": "tlp_type[2]",
    "class_type[3]": "tlp_type[3]",
    "class_type[4]": "tlp_type[4]",
    "class_type[5]": "tlp_type[5]",
    "class_type[6]": "tlp_type[6]",
    "class_type[7]": "tlp_type[7]"
   }
  },
  {
   "points": "g_lane[2].u_rule.",
   "inputs": {
    "tlp_type[0]": "g_lane[2].u_extract.ext_dw0[24]$_DFF_P_",
    "tlp_type[1]": "g_lane[2].u_extract.ext_dw0[25]$_DFF_P_",
    "tlp_type[2]": "g_lane[2].u_extract.ext_dw0[26]$_DFF_P_",
    "tlp_type[3]": "g_lane[2].u_extract.ext_dw0[27]$_DFF_P_",
    "tlp_type[4]": "g_lane[2].u_extract.ext_dw0[28]$_DFF_P_",
    "tlp_type[5]": "g_lane[2].u_extract.ext_dw0[29]$_DFF_P_",
    "tlp_type[6]": "g_lane[2].u_extract.ext_dw0[30]$_DFF_P_",
    "tlp_type[7]": "g_lane[2].u_extract.ext_dw0[31]$_DFF_P_",
    "dmwr_enable": "u_control_registers.dmwr_enable$_DFFE_PP_"
   },
   "outputs": {
    "class_type[0]": "tlp_type[0]",
    "class_type[1]": "tlp_type[1]",
    "class_type[2]": "tlp_type[2]",
    "class_type[3]": "tlp_type[3]",
    "class_type[4]": "tlp_type[4]",
    "class_type[5]": "tlp_type[5]",
    "class_type[6]": "tlp_type[6]",
    "class_type[7]": "tlp_type[7]"
   }
  },
  {
   "points": "g_lane[3].u_rule.",
   "inputs": {
    "tlp_type[0]": "g_lane[3].u_extract.ext_dw0[24]$_DFF_P_",
    "tlp_type[1]": "g_lane[3].u_extract.ext_dw0[25]$_DFF_P_",
    "tlp_type[2]": "g_lane[3].u_extract.ext_dw0[26]$_DFF_P_",
    "tlp_type[3]": "g_lane[3].u_extract.ext_dw0[27]$_DFF_P_",
    "tlp_type[4]": "g_lane[3].u_extract.ext_dw0[28]$_DFF_P_",
    "tlp_type[5]": "g_lane[3].u_extract.ext_dw0[29]$_DFF_P_",
    "tlp_type[6]": "g_lane[3].u_extract.ext_dw0[30]$_DFF_P_",
    "tlp_type[7]": "g_lane[3].u_extract.ext_dw0[31]$_DFF_P_",
    "dmwr_enable": "u_control_registers.dmwr_enable$_DFFE_PP_"
   },
   "outputs": {
    "class_type[0]": "tlp_type[0]",
    "class_type[1]": "tlp_type[1]",
    "class_type[2]": "tlp_type[2]",
    "class_type[3]": "tlp_type[3]",
    "class_type[4]": "tlp_type[4]",
    "class_type[5]": "tlp_type[5]",
    "class_type[6]": "tlp_type[6]",
    "class_type[7]": "tlp_type[7]"
   }
  },
  {
   "points": "g_lane[4].u_rule.",
   "inputs": {
    "tlp_type[0]": "g_lane[4].u_extract.ext_dw0[24]$_DFF_P_",
    "tlp_type[1]": "g_lane[4].u_extract.ext_dw0[25]$_DFF_P_",
    "tlp_type[2]": "g_lane[4].u_extract.ext_dw0[26]$_DFF_P_",
    "tlp_type[3]": "g_lane[4].u_extract.ext_dw0[27]$_DFF_P_",
    "tlp_type[4]": "g_lane[4].u_extract.ext_dw0[28]$_DFF_P_",
    "tlp_type[5]": "g_lane[4].u_extract.ext_dw0[29]$_DFF_P_",
    "tlp_type[6]": "g_lane[4].u_extract.ext_dw0[30]$_DFF_P_",
    "tlp_type[7]": "g_lane[4].u_extract.ext_dw0[31]$_DFF_P_",
    "dmwr_enable": "u_control_registers.dmwr_enable$_DFFE_PP_"
   },
   "outputs": {
    "class_type[0]": "tlp_type[0]",
    "class_type[1]": "tlp_type[1]",
    "class_type[2]": "tlp_type[2]",
    "class_type[3]": "tlp_type[3]",
    "class_type[4]": "tlp_type[4]",
    "class_type[5]": "tlp_type[5]",
    "class_type[6]": "tlp_type[6]",
    "class_type[7]": "tlp_type[7]"
   }
  }
 ]
}
