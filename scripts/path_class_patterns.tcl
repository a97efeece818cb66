# Setup path classes: name, start pin pattern, end pin pattern (full names; first match wins)
set classes {
  accumulate_loop   {}                              {^g_bank\[\d+\]\.u_accumulator\.result_sum}
  edge_valid        {^edge_valid$}                  {}
  spill_ready       {^spill_ready$}                 {}
  scan_enable       {^scan_en$}                     {}
  other_ports       {^[a-z_]+(\[\d+\])?$}           {}
  apply_stage1      {}                              {^u_apply\.(multiplier\.(low|high)_product|datapath\.(partial_|stage1_))}
  apply_stage2      {}                              {^u_apply\.(multiplier|datapath)\.stage2_}
  apply_stage3      {}                              {^u_apply\.(multiplier\.product|datapath\.(product|kind|zero_sign|sum_subtract|sum_near|big_|far_|near_))}
  apply_adder       {}                              {^u_apply\.rank\[}
  phantom_compare   {}                              {^u_apply\.sum_phantom}
  base_into_select  {^u_(ingress\.cfg_base|select\.select_base)} {^u_select\.}
  buffer_empty      {^u_gather\.buffer_empty}       {}
  apply_other       {}                              {^u_apply\.}
  other             {}                              {}
}
