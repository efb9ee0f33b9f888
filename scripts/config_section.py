"""Generated section of a sign-off configuration."""


def update_section(config, begin, end, section, check, label, count):
    """Write or check the text between the begin and end markers of a configuration."""
    with open(config) as handle:
        text = handle.read()
    if begin not in text or end not in text:
        print(f"FAIL {label}: markers not found in {config}")
        return 1
    head = text[:text.index(begin)]
    tail = text[text.index(end) + len(end) + 1:]
    updated = head + section + tail
    if check:
        if updated != text:
            print(f"FAIL {label}: {config} differs from the mesh settings")
            return 1
        print(f"PASS {label}: {count} feed points in {config} match the mesh")
        return 0
    with open(config, "w") as handle:
        handle.write(updated)
    print(f"Wrote {count} feed points to {config}")
    return 0
