import sys

# EVENT BEFORE CLEAR
# The flag's set takes priority over the counter clear, so an event in the
# clear's cycle leaves ERRORS at 1 while the counter reads 0.
path = sys.argv[1]
with open(path) as source:
    text = source.read()
old = """    if (reset | clear) begin
      errors <= 1'b0;
    end else if (event_seen[10] | event_seen[11] | event_seen[12]) begin
      errors <= 1'b1;
    end"""
new = """    if (event_seen[10] | event_seen[11] | event_seen[12]) begin
      errors <= 1'b1;
    end else if (reset | clear) begin
      errors <= 1'b0;
    end"""
if text.count(old) != 1:
    sys.exit(f"{path}: no error flag block to change")
with open(path, "w") as target:
    target.write(text.replace(old, new))
print("fault: an error event wins over the counter clear")
