# BANK PORT BUDGETS
# Each row is a port group of the bank with the top's side of its spine path
# in ps, counted from the mean clock arrival at the bank's registers: the
# setup share in func and in shift, and the hold figure. For an input the
# hold figure is how long after that edge the top keeps its data (minimum
# input delay), for an output how long the bank keeps its own (minimum output
# delay with the sign turned). Mode func or shift marks a row that applies in
# one mode only.
set bank_port_budgets {
  {records      input  {rec_valid[*] rec_set[*] rec_tag[*] rec_index[*]}               722 6500 20 both}
  {replies      output {rec_accept[*]}                                                  850 6500 20 both}
  {invalidation input  {inv_valid inv_set[*] inv_tag[*]}                                722 6500 20 both}
  {marks        output {mark_valid[*] mark_new[*] mark_index[*] parity_error}           820 6500 20 both}
  {releases     input  {flush_valid flush_index[*] flush_count[*] free_valid[*] free_index[*]} 850 6500 20 both}
  {reset        input  {reset}                                                          722 6500 20 both}
  {test         input  {test_mode scan_en}                                              722 6500 20 both}
  {scan_in      input  {scan_in[*]}                                                     900 6500 20 both}
  {scan_out     output {scan_out[*]}                                                    722 6500 20 both}
}
