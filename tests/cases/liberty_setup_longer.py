import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()

# Make the first setup_rising rise_constraint of the pin 20 ps longer, four
# times the view check's tolerance, whatever the arc's own size.
start = text.index(f'pin("{pin}")')
setup = text.index("timing_type : setup_rising;", start)
table = text.index("rise_constraint(", setup)
values = text.index("values(", table)
end = text.index(");", values)
longer = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + 0.020:.5f}", text[values:end])
if longer == text[values:end]:
    sys.exit(f"case: no value in the setup rise constraint of {pin}")
open(target, "w").write(text[:values] + longer + text[end:])
print(f"case: {pin} setup rise constraint made 20 ps longer")
