# ============================================================================
# hexfile.py : one-value-a-line hex files with comment headers
# ============================================================================


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if len(text) != digits or text.strip("0123456789abcdefABCDEF"):
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {text!r}")
            values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header=()):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")
