# Revision 3 leaves the context compare on threshold while context_threshold is 0.

[copy]
prefix = "eco2_"
input_buffer = "BUFx2_ASAP7_75t_L"
# The reset value of context_threshold[1:0] and ID bit 0.
registers = [
  'u_config\.context_threshold\[[0-1]\]\$.*',
  'u_config\.read_data\[0\]\$.*',
]

# NETS OF THE START DATABASE
[nets]
context = { register = 'u_config\.context_threshold\[{bit}\]\$.*', pin = "QN" }
stride = { register = 'u_config\.threshold\[{bit}\]\$.*', pin = "QN" }

# ZERO DETECT AND SELECT
# Both flops give only QN, so the select works on inverted values and its output has the
# polarity of the QN net that it replaces.
[[insert]]
name = "eco2_zero_detect"
master = "AND4x1_ASAP7_75t_L"
pins = { A = "context[0]", B = "context[1]", C = "context[2]", D = "context[3]", Y = "eco2_context_zero" }

[[insert]]
name = "eco2_set_detect"
master = "NAND4xp25_ASAP7_75t_L"
pins = { A = "context[0]", B = "context[1]", C = "context[2]", D = "context[3]", Y = "eco2_context_set" }

[[insert]]
bits = 4
name = "eco2_context_select_{bit}"
master = "AO22x1_ASAP7_75t_L"
pins = { A1 = "eco2_context_zero", A2 = "stride[{bit}]", B1 = "eco2_context_set", B2 = "context[{bit}]", Y = "eco2_threshold_n_{bit}" }

# COMPARE PINS
# Revision 2 put 25 compare pins on the context_threshold QN nets and one inverter ahead of the
# 26th, which sees the true value.
[repoint]
bits = 4
from = "context[{bit}]"
to = "eco2_threshold_n_{bit}"
sinks = 'u_context\..*'
pins = 26

# CHANGED PATHS
# The selects load the threshold QN nets, which also feed the stride compare at SR, so paths
# from those flops are timed and repaired with the changed ones.
[timing]
cells = ['u_config.threshold*']
