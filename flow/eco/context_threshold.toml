# Revision 2 gives the context compare its own threshold register.

[copy]
prefix = "eco1_"
input_buffer = "BUFx2_ASAP7_75t_L"
# Registers whose next state revision 2 changes, as regular expressions over register names:
# the new threshold field, the read data of THRESHOLD bits 7:4 and of ID bits 1:0.
registers = [
  'u_config\.context_threshold\[[0-3]\]\$.*',
  'u_config\.read_data\[[0-1]\]\$.*',
  'u_config\.read_data\[[4-7]\]\$.*',
]

[scan]
pattern = '^DFFHQNx([0-9])_ASAP7_75t_(\w+)$'
twin = 'SDFHx\1_ASAP7_75t_\2'

[move]
# The context compare's cone is release 1.1's with another register on its threshold pins.
bits = 4
from = 'u_config\.threshold\[{bit}\]\$.*'
to = 'u_config\.context_threshold\[{bit}\]\$.*'
sinks = 'u_context\..*'
inverter = "INVx2_ASAP7_75t_L"
