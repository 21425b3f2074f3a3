import liberty


def edge(text, cell):
    tree = liberty.parse_function(text)
    if tree[0] == "name":
        return f"posedge {tree[1]}"
    if tree[0] == "not" and tree[1][0] == "name":
        return f"negedge {tree[1][1]}"
    raise liberty.LibertyError(f"{cell.name}: clock \"{text}\" is not a single pin")


def model(cell):
    inputs, outputs = cell.inputs, cell.outputs
    lines = [f"module {cell.name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # STATE
    for state in cell.states:
        for key in ("clear", "preset"):
            if key in state:
                raise liberty.LibertyError(f"{cell.name}: {state['kind']} with {key} is not modelled")
        variable, complement = state["variables"][:2]
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {complement} = ~{variable};")
        if state["kind"] == "ff":
            for key in ("clocked_on", "next_state"):
                if key not in state:
                    raise liberty.LibertyError(f"{cell.name}: ff without {key}")
            lines.append(f"  always @({edge(state['clocked_on'], cell)}) {variable} <= "
                         f"{liberty.verilog(liberty.parse_function(state['next_state']))};")
        else:
            for key in ("enable", "data_in"):
                if key not in state:
                    raise liberty.LibertyError(f"{cell.name}: latch without {key}")
            enable = liberty.verilog(liberty.parse_function(state["enable"]))
            data = liberty.verilog(liberty.parse_function(state["data_in"]))
            lines.append(f"  always @* if ({enable}) {variable} = {data};")
    if cell.statetable:
        node = cell.statetable["node"]
        lines.append(f"  reg {node};")
        lines.append(f"  always @* {node} = {liberty.verilog(liberty.statetable_function(cell))};")

    # OUTPUTS
    for pin in outputs:
        attributes = cell.pins[pin]
        function = attributes.get("function") or attributes.get("state_function")
        if not function:
            raise liberty.LibertyError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {liberty.verilog(liberty.parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
