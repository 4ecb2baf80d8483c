import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--no-guess", action="store_true")
parser.add_argument("libraries", nargs="+")
args = parser.parse_args()

libraries = ", ".join(f"'{path}'" for path in args.libraries)

# the routed rule deletes the tap cells from its copy, so the job may refuse any cell that it would drop
if args.no_guess:
    dropped = "no_guess: true"
else:
    dropped = "ignored_cells: ['TAPCELL_ASAP7_75t_R']"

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
{dropped}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: 1800""")
