import sys

libraries = ", ".join(f"'{path}'" for path in sys.argv[1:])
print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ebro_xpe'
verilog_design2_top: 'ebro_xpe'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'cfg_clk', 'nand_clk', 'scan_clk']
control_rule: off
constants: {{scan_en: 0}}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
threads: 8
budget_wall_s: 1800""")
