"""Tables that the scripts write into the documents, between a begin and an end comment line."""


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def replace_section(doc, lines, begin, end):
    """The document's lines as they are, and with its one section from the begin line to the end line replaced.

    A document without exactly one such section raises ValueError.
    """
    text = doc.read_text().splitlines()
    starts = [number for number, line in enumerate(text) if line.startswith(begin)]
    ends = [number for number, line in enumerate(text) if line == end]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise ValueError(f"{doc} needs one '{begin}' line and one '{end}' line after it")
    return text, text[:starts[0]] + lines + text[ends[0] + 1:]
