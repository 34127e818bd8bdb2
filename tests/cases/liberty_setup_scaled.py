import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()

# Make the first setup_rising rise_constraint of the pin 3% longer.
start = text.index(f'pin("{pin}")')
setup = text.index("timing_type : setup_rising;", start)
table = text.index("rise_constraint(", setup)
values = text.index("values(", table)
end = text.index(");", values)
scaled = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) * 1.03:.5f}", text[values:end])
open(target, "w").write(text[:values] + scaled + text[end:])
print(f"case: {pin} setup rise constraint scaled by 1.03")
