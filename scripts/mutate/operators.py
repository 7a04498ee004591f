import re

RTL_OPERATORS = ("invert_condition", "swap_equality", "relational_boundary", "constant_plus_one",
                 "swap_and_or", "drop_sum_term", "stick_enable")
LPF_OPERATORS = ("change_io_type", "swap_sites", "change_frequency", "drop_line")
SCRIPT_OPERATORS = ("change_device", "drop_line")

OPERAND_END = re.compile(r"[\w)\]}']")
SKIPPED_START = re.compile(
    r"(module|endmodule|import|package|endpackage|interface|endinterface|input|output|inout|typedef|function|"
    r"endfunction|task|endtask|endcase|generate|endgenerate|genvar|parameter|timeunit|timeprecision|"
    r"logic|wire|reg|bit|byte|int|integer|shortint|longint|struct|enum|union)\b")
DIAGNOSTIC = re.compile(r"\$(display|write|error|fatal|warning|info|finish|stop|monitor|strobe)\b|"
                        r"\b(assert|assume|cover|property|sequence)\b|\(\*|@\s*\(|#\s*\d")
DECLARATION = re.compile(r"(automatic\s+|static\s+|localparam\s+)?(logic|wire|reg|bit|byte|int|integer|shortint|"
                         r"longint|[A-Za-z_]\w*_t)\b[^=]*=[^=]")
SIZED = re.compile(r"(\d+)\s*'\s*([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)\b")
NUMBER = re.compile(r"(?<![\w'.$])(\d+)(?![\w'.])")
ENABLE = re.compile(r"(?:^|_)(?:en|ena|enable)(?:_|$)")
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*(?:::[A-Za-z_]\w*)*")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


def split_comment(line, in_block):
    """code text of a line with comments blanked, and the block-comment state after it"""
    code = []
    index = 0
    in_string = False
    while index < len(line):
        pair = line[index:index + 2]
        if in_block:
            if pair == "*/":
                in_block = False
                code.append("  ")
                index += 2
            else:
                code.append(" ")
                index += 1
            continue
        character = line[index]
        if in_string:
            code.append(character)
            if character == "\\":
                code.append(line[index + 1:index + 2])
                index += 2
                continue
            if character == '"':
                in_string = False
            index += 1
            continue
        if character == '"':
            in_string = True
        elif pair == "//":
            code.append(" " * (len(line) - index))
            break
        elif pair == "/*":
            in_block = True
            code.append("  ")
            index += 2
            continue
        code.append(character)
        index += 1
    return "".join(code), in_block


def depths(code):
    """parenthesis depth in front of every character"""
    depth = 0
    result = []
    for character in code:
        if character == ")":
            depth -= 1
        result.append(depth)
        if character == "(":
            depth += 1
    return result


def strings_mask(code):
    inside = []
    in_string = False
    for character in code:
        if character == '"':
            in_string = not in_string
            inside.append(True)
        else:
            inside.append(in_string)
    return inside


def matching(code, start, opening="(", closing=")"):
    depth = 0
    for index in range(start, len(code)):
        if code[index] == opening:
            depth += 1
        elif code[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    return None


def previous_character(code, index):
    index -= 1
    while index >= 0 and code[index] == " ":
        index -= 1
    return code[index] if index >= 0 else ""


def rtl_candidate(code):
    stripped = code.strip()
    if not stripped or stripped.startswith("`"):
        return False
    if SKIPPED_START.match(stripped) and "=" not in stripped:
        return False
    if re.match(r"(module|endmodule|import|package|endpackage|typedef|function|task|parameter|genvar|input|"
                r"output|inout)\b", stripped):
        return False
    return not DIAGNOSTIC.search(code)


# each site finder returns (start, end, replacement) on the code text

def invert_condition(code):
    sites = []
    for match in re.finditer(r"\bif\s*\(", code):
        opening = match.end() - 1
        closing = matching(code, opening)
        if closing is None:
            continue
        inner = code[opening + 1:closing]
        sites.append((opening, closing + 1, f"(!({inner.strip()}))"))
    return sites


def swap_equality(code):
    sites = []
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        sites.append((match.start(), match.end(), "!=" if match.group(1) == "==" else "=="))
    return sites


def relational_boundary(code):
    sites = []
    depth = depths(code)
    index = 0
    while index < len(code):
        character = code[index]
        if character not in "<>":
            index += 1
            continue
        before = code[index - 1] if index else ""
        after = code[index + 1:index + 2]
        if after == character or before == character or before in "-=|" or after == ">":
            index += 1
            continue
        if after == "=":
            if code[index + 2:index + 3] == "=" or (character == "<" and depth[index] < 1):
                index += 2
                continue
            sites.append((index, index + 2, character))
            index += 2
        else:
            sites.append((index, index + 1, character + "="))
            index += 1
    return sites


def constant_plus_one(code):
    sites = []
    taken = []
    for match in SIZED.finditer(code):
        width = int(match.group(1))
        base = BASES[match.group(3).lower()]
        digits = match.group(4).replace("_", "")
        try:
            value = int(digits, base)
        except ValueError:
            continue
        if width == 0 or width > 4096:
            continue
        value = (value + 1) % (1 << width)
        text = {2: format(value, "b"), 8: format(value, "o"), 10: str(value), 16: format(value, "x")}[base]
        if digits.isupper() and base == 16:
            text = text.upper()
        text = text.rjust(len(digits), "0")
        start = match.start(4)
        sites.append((start, match.end(4), text))
        taken.append((match.start(), match.end()))
    for match in NUMBER.finditer(code):
        if any(start <= match.start() < end for start, end in taken):
            continue
        if code[match.end():match.end() + 1] == "'" or code[match.end():].lstrip().startswith("'"):
            continue
        sites.append((match.start(), match.end(), str(int(match.group(1)) + 1)))
    return sites


def swap_and_or(code):
    sites = []
    index = 0
    while index < len(code):
        pair = code[index:index + 2]
        if pair in ("&&", "||"):
            sites.append((index, index + 2, "||" if pair == "&&" else "&&"))
            index += 2
            continue
        character = code[index]
        if character in "&|":
            after = code[index + 1:index + 2]
            binary = OPERAND_END.match(previous_character(code, index) or " ")
            if binary and after not in ("=", "-") and code[index - 1:index] != "~":
                sites.append((index, index + 1, "|" if character == "&" else "&"))
        index += 1
    return sites


def operand_end(code, index):
    """end of the primary that starts at index, or None"""
    while index < len(code) and code[index] == " ":
        index += 1
    if index < len(code) and code[index] in "~!-":
        index += 1
    if index >= len(code):
        return None
    character = code[index]
    if character in "({":
        closing = matching(code, index, character, ")" if character == "(" else "}")
        if closing is None:
            return None
        index = closing + 1
    else:
        sized = SIZED.match(code, index)
        if sized:
            index = sized.end()
        else:
            cast = re.compile(r"\d+\s*'\(").match(code, index)
            name = IDENTIFIER.match(code, index)
            number = re.compile(r"\d+").match(code, index)
            if cast:
                closing = matching(code, cast.end() - 1)
                if closing is None:
                    return None
                index = closing + 1
            elif name:
                index = name.end()
                if code[index:index + 2] == "'(":
                    closing = matching(code, index + 1)
                    if closing is None:
                        return None
                    index = closing + 1
                elif code[index:index + 1] == "(":
                    closing = matching(code, index)
                    if closing is None:
                        return None
                    index = closing + 1
            elif number:
                index = number.end()
            else:
                return None
    while index < len(code):
        if code[index] == "[":
            closing = matching(code, index, "[", "]")
            if closing is None:
                return None
            index = closing + 1
        elif code[index] == "." and IDENTIFIER.match(code, index + 1):
            index = IDENTIFIER.match(code, index + 1).end()
        else:
            break
    return index


def drop_sum_term(code):
    sites = []
    for match in re.finditer(r"\+", code):
        index = match.start()
        if code[index - 1:index] == "+" or code[index + 1:index + 2] in ("+", "=", ":"):
            continue
        if not OPERAND_END.match(previous_character(code, index) or " "):
            continue
        end = operand_end(code, index + 1)
        if end is None:
            continue
        following = code[end:].lstrip()[:1]
        if following and following in "*/%[(.'":
            continue
        start = index
        while start > 0 and code[start - 1] == " ":
            start -= 1
        sites.append((start, end, ""))
    return sites


def stick_enable(code):
    sites = []
    depth = depths(code)
    # assignment to an enable
    for match in re.finditer(r"(?<![\w.$])([A-Za-z_]\w*)((?:\[[^\]]*\])*)\s*(<=|=)(?!=)\s*([^;]+);", code):
        name, operator = match.group(1), match.group(3)
        if not ENABLE.search(name) or depth[match.start(3)] != 0:
            continue
        before = code[:match.start()].rstrip()
        if before and not (before.endswith(")") or re.search(r"\b(assign|else|begin)$", before)):
            continue
        if match.group(4).strip() in ("1'b1", "'1", "1"):
            continue
        sites.append((match.start(4), match.end(4), "1'b1"))
    # port connection
    for match in re.finditer(r"\.([A-Za-z_]\w*)\s*\(", code):
        if not ENABLE.search(match.group(1)):
            continue
        opening = match.end() - 1
        closing = matching(code, opening)
        if closing is None or code[opening + 1:closing].strip() in ("1'b1", "'1", ""):
            continue
        sites.append((opening + 1, closing, "1'b1"))
    # condition
    for match in re.finditer(r"\bif\s*\(", code):
        opening = match.end() - 1
        closing = matching(code, opening)
        if closing is None:
            continue
        for name in IDENTIFIER.finditer(code, opening + 1, closing):
            if not ENABLE.search(name.group(0)) or (name.start() and code[name.start() - 1] in ".'$"):
                continue
            end = name.end()
            while end < closing and code[end] == "[":
                select = matching(code, end, "[", "]")
                if select is None:
                    break
                end = select + 1
            sites.append((name.start(), end, "1'b1"))
    return sites


RTL_FINDERS = {
    "invert_condition": invert_condition,
    "swap_equality": swap_equality,
    "relational_boundary": relational_boundary,
    "constant_plus_one": constant_plus_one,
    "swap_and_or": swap_and_or,
    "drop_sum_term": drop_sum_term,
    "stick_enable": stick_enable,
}


def rtl_sites(lines):
    """{line index: {operator: [replacement line, ...]}} for every line that an operator can change"""
    result = {}
    in_block = False
    for number, line in enumerate(lines):
        code, in_block = split_comment(line, in_block)
        if "\t" in line or not rtl_candidate(code):
            continue
        in_string = strings_mask(code)
        # a declaration is changed only in its initial value, not in its type or width
        floor = code.index("=") + 1 if DECLARATION.match(code.strip()) else 0
        operators = {}
        for name, finder in RTL_FINDERS.items():
            replacements = []
            for start, end, text in finder(code):
                if start < floor or any(in_string[start:end]):
                    continue
                changed = line[:start] + text + line[end:]
                if changed != line and changed not in replacements:
                    replacements.append(changed)
            if replacements:
                operators[name] = replacements
        if operators:
            result[number] = operators
    return result


# constraints and flow scripts

LPF_STATEMENT = re.compile(r'\s*(LOCATE COMP|IOBUF PORT|FREQUENCY PORT|FREQUENCY NET)\s+"[^"]+".*;\s*$')
IO_TYPES = ("LVCMOS33", "LVCMOS25", "LVCMOS18")


def lpf_sites(lines):
    """{line index: {operator: [(replacement line, partner index or None, partner replacement)]}}"""
    result = {}
    locates = [number for number, line in enumerate(lines)
               if re.search(r'^\s*LOCATE COMP\s+"[^"]+"\s+SITE\s+"\w+"', line)]
    for number, line in enumerate(lines):
        if not LPF_STATEMENT.match(line):
            continue
        operators = {"drop_line": [("", None, None)]}
        io_type = re.search(r"IO_TYPE=(\w+)", line)
        if io_type:
            operators["change_io_type"] = [(line[:io_type.start(1)] + other + line[io_type.end(1):], None, None)
                                           for other in IO_TYPES if other != io_type.group(1)]
        frequency = re.search(r"\b(\d+(?:\.\d+)?)\s+MHZ", line)
        if frequency:
            lower = float(frequency.group(1)) * 0.8
            text = str(int(lower)) if lower == int(lower) else f"{lower:g}"
            operators["change_frequency"] = [(line[:frequency.start(1)] + text + line[frequency.end(1):], None, None)]
        if number in locates:
            site = re.search(r'SITE\s+"(\w+)"', line)
            swaps = []
            for partner in locates:
                other = re.search(r'SITE\s+"(\w+)"', lines[partner])
                if partner == number or other.group(1) == site.group(1):
                    continue
                swaps.append((line[:site.start(1)] + other.group(1) + line[site.end(1):], partner,
                              lines[partner][:other.start(1)] + site.group(1) + lines[partner][other.end(1):]))
            if swaps:
                operators["swap_sites"] = swaps
        result[number] = operators
    return result


DEVICE_OPTIONS = ((r"--85k\b", "--45k"), (r"--speed\s+7\b", "--speed 6"), (r"--package\s+CABGA554\b", "--package CABGA381"))
SCRIPT_STRUCTURE = re.compile(r"\s*(#|$|case\b|esac\b|;;|\*\)|[\w|-]+\)\s*$|\{|\}|if\b|then\b|else\b|fi\b)")


def script_sites(lines):
    result = {}
    for number, line in enumerate(lines):
        if SCRIPT_STRUCTURE.match(line):
            continue
        operators = {"drop_line": [("", None, None)]}
        changes = []
        for pattern, text in DEVICE_OPTIONS:
            match = re.search(pattern, line)
            if match:
                changes.append((line[:match.start()] + text + line[match.end():], None, None))
        if changes:
            operators["change_device"] = changes
        result[number] = operators
    return result
