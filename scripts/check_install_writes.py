import argparse
import ast
import re
import shlex
import sys
from pathlib import Path

# installed folders that no make rule or script may write to
INSTALL_VARIABLES = {"FLOW_HOME", "PLATFORM_DIR", "PDK_ROOT", "PDK"}
INSTALL_PREFIXES = ("/opt/",)
SKIPPED = {".git", "build", "__pycache__", ".pytest_cache"}


class CannotJudge(Exception):
    pass


class Report:
    def __init__(self):
        self.findings = []

    def add(self, path, line, text):
        self.findings.append(f"{path}:{line}: {text}")


# make and shell

MAKE_REFERENCE = re.compile(r"\$[({]")
ASSIGNMENT = re.compile(r"^\s*(?:export\s+|override\s+)?([A-Za-z_][\w.-]*)\s*(?::{1,2}=|\?=|\+=|!=|=)\s*(.*)$")
SHELL_ASSIGNMENT = re.compile(r"^([A-Za-z_]\w*)=(.*)$")
OUTPUT_OPTION = re.compile(r"^--?(o|out[\w-]*|output[\w-]*|dest[\w-]*|target[\w-]*|write[\w-]*|wrappers)$")
OUTPUT_VARIABLE = re.compile(r"(^|_)(OUT|OUTPUT|REPORT|LOG)(_|$)")
SEPARATORS = {";", "&&", "||", "|", "&", "(", ")", "{", "}", "|&", ";;"}
REDIRECTS = {">", ">>", ">|", "&>", "&>>"}
COPIES = {"cp", "mv", "install", "ln", "rsync", "scp"}
ALL_ARGUMENTS = {"rm", "rmdir", "mkdir", "touch", "chmod", "chown", "truncate", "shred", "unlink", "tee", "gzip",
                 "gunzip"}
PREFIX_WORDS = {"then", "do", "else", "elif", "if", "while", "until", "!", "exec", "time", "nice", "sudo", "command",
                "xargs"}


def closing(text, start):
    opener = text[start + 1]
    closer = ")" if opener == "(" else "}"
    depth = 0
    for index in range(start + 1, len(text)):
        if text[index] == opener:
            depth += 1
        elif text[index] == closer:
            depth -= 1
            if depth == 0:
                return index
    raise CannotJudge(f"unbalanced reference in: {text.strip()}")


def references(text):
    return set(re.findall(r"\$[({]([A-Za-z_][\w.-]*)[)}:]", text)) | set(re.findall(r"\$([A-Za-z_]\w*)", text))


class Shell:
    def __init__(self, report, path, make_tainted=None):
        self.report = report
        self.path = path
        self.make_tainted = make_tainted
        self.placeholders = {}
        self.originals = {}

    def restore(self, text):
        return re.sub(r"MAKEREF\d+X", lambda match: self.originals[match.group(0)], text)

    def make_reference_tainted(self, body):
        names = set(re.findall(r"\$[({]([A-Za-z_][\w.-]*)", body))
        return bool(names & self.make_tainted) or any(prefix in body for prefix in INSTALL_PREFIXES)

    def substitute(self, text):
        # make references become single words, $$ the shell's dollar
        if self.make_tainted is None:
            return text
        out = []
        index = 0
        while index < len(text):
            if text.startswith("$$", index):
                out.append("$")
                index += 2
                continue
            if text[index] == "$" and index + 1 < len(text) and text[index + 1] in "({":
                end = closing(text, index)
                body = text[index:end + 1]
                key = f"MAKEREF{len(self.placeholders)}X"
                self.placeholders[key] = self.make_reference_tainted(body)
                self.originals[key] = body
                out.append(key)
                index = end + 1
                continue
            out.append(text[index])
            index += 1
        return "".join(out)

    def word_tainted(self, word, variables):
        word = word.strip("'\"")
        if word.startswith(INSTALL_PREFIXES):
            return True
        # a relative path after cd into an installed folder
        if getattr(self, "inside", False) and word and not word.startswith(("/", "$", "MAKEREF", "~")):
            return True
        match = re.match(r"MAKEREF\d+X", word)
        if match:
            return self.placeholders[match.group(0)]
        match = re.match(r"\$\{?([A-Za-z_]\w*)", word)
        if match:
            return match.group(1) in variables
        return False

    def check(self, text, line, variables):
        text = self.substitute(text)
        for inner in re.findall(r"\$\(([^()]*)\)", text):
            self.check(inner, line, variables)
        lexer = shlex.shlex(text, posix=True, punctuation_chars=True)
        lexer.whitespace_split = True
        lexer.commenters = "#"
        try:
            tokens = list(lexer)
        except ValueError as error:
            raise CannotJudge(f"{self.path}:{line}: {error}: {text.strip()}")
        command = []
        # each make recipe line runs in a shell of its own, a script's cd lasts
        if self.make_tainted is not None or not hasattr(self, "inside"):
            self.inside = False
        for token in tokens + [";"]:
            if token in SEPARATORS:
                self.simple_command(command, line, variables)
                command = []
            else:
                command.append(token)

    def flag(self, line, what, word):
        self.report.add(self.path, line, f"{what} writes to {self.restore(word)}, under an installed folder")

    def simple_command(self, words, line, variables):
        index = 0
        while index < len(words):
            if words[index] in REDIRECTS or re.fullmatch(r"\d*>>?", words[index]):
                if index + 1 < len(words) and self.word_tainted(words[index + 1], variables):
                    self.flag(line, "redirection", words[index + 1])
                del words[index:index + 2]
                continue
            index += 1
        while words and (words[0] in PREFIX_WORDS or words[0] == "env" or SHELL_ASSIGNMENT.match(words[0])):
            match = SHELL_ASSIGNMENT.match(words.pop(0))
            if match:
                name, value = match.groups()
                if self.word_tainted(value, variables):
                    variables.add(name)
                    if OUTPUT_VARIABLE.search(name):
                        self.flag(line, f"output setting {name}", value)
                else:
                    variables.discard(name)
        if not words:
            return
        if words[0] == "cd":
            self.inside = len(words) > 1 and self.word_tainted(words[1], variables)
            return
        name = Path(words[0]).name
        arguments = words[1:]
        operands = [word for word in arguments if not word.startswith("-")]
        targets = []
        if name in COPIES:
            if "-t" in arguments and arguments.index("-t") + 1 < len(arguments):
                targets.append(arguments[arguments.index("-t") + 1])
            elif operands:
                targets.append(operands[-1])
        elif name in ALL_ARGUMENTS:
            targets += operands
        elif name in ("sed", "perl") and any(re.match(r"^-\w*i", word) for word in arguments):
            targets += operands[1:]
        elif name == "dd":
            targets += [word[3:] for word in arguments if word.startswith("of=")]
        elif name in ("tar", "unzip", "patch"):
            for flag in ("-C", "-d", "-f", "-o"):
                if flag in arguments and arguments.index(flag) + 1 < len(arguments):
                    targets.append(arguments[arguments.index(flag) + 1])
        for position, word in enumerate(arguments):
            option, _, value = word.partition("=")
            if OUTPUT_OPTION.match(option):
                if value:
                    targets.append(value)
                elif position + 1 < len(arguments):
                    targets.append(arguments[position + 1])
        for target in targets:
            if self.word_tainted(target, variables):
                self.flag(line, name, target)


def logical_lines(text):
    lines = []
    buffer = []
    start = None
    for number, raw in enumerate(text.splitlines(), 1):
        if start is None:
            start = number
        if raw.endswith("\\"):
            buffer.append(raw[:-1])
            continue
        buffer.append(raw)
        lines.append((start, " ".join(buffer)))
        buffer = []
        start = None
    if buffer:
        lines.append((start, " ".join(buffer)))
    return lines


def check_makefile(path, report):
    lines = logical_lines(path.read_text())
    tainted = set(INSTALL_VARIABLES)
    changed = True
    while changed:
        changed = False
        for _, text in lines:
            match = ASSIGNMENT.match(text)
            if match and not text.startswith("\t") and match.group(1) not in tainted:
                value = match.group(2)
                if references(value) & tainted or any(prefix in value for prefix in INSTALL_PREFIXES):
                    tainted.add(match.group(1))
                    changed = True
    shell = Shell(report, path, tainted)
    in_define = False
    for number, text in lines:
        stripped = text.strip()
        if in_define:
            if stripped == "endef":
                in_define = False
            else:
                shell.check(text, number, set(INSTALL_VARIABLES))
            continue
        if re.match(r"^(export\s+)?define\s", stripped):
            in_define = True
            continue
        if text.startswith("\t"):
            shell.check(text[1:], number, set(INSTALL_VARIABLES))
            continue
        if not stripped or stripped.startswith("#") or ASSIGNMENT.match(text):
            continue
        if re.match(r"^-?(include|ifeq|ifneq|ifdef|ifndef|else|endif|vpath|export|unexport)\b", stripped):
            continue
        plain = shell.substitute(text)
        if re.fullmatch(r"\s*MAKEREF\d+X\s*", plain):
            continue
        rule = re.match(r"^([^:=#]+?)\s*::?(?!=)(.*)$", plain)
        if not rule:
            raise CannotJudge(f"{path}:{number}: neither rule, assignment nor directive: {stripped}")
        for target in rule.group(1).split():
            if shell.word_tainted(target, set()):
                report.add(path, number, f"rule target {shell.restore(target)} is under an installed folder")
        recipe = rule.group(2).partition(";")
        if recipe[1]:
            shell.check(shell.restore(recipe[2]), number, set(INSTALL_VARIABLES))


def check_shell(path, report):
    shell = Shell(report, path)
    variables = set(INSTALL_VARIABLES)
    pending = None
    for number, text in logical_lines(path.read_text()):
        if pending is None and text.lstrip().startswith("#"):
            continue
        start, text = (pending[0], pending[1] + "\n" + text) if pending else (number, text)
        # a quoted word may span lines
        try:
            shell.check(text, start, variables)
            pending = None
        except CannotJudge as error:
            if "No closing quotation" not in str(error):
                raise
            pending = (start, text)
    if pending:
        raise CannotJudge(f"{path}:{pending[0]}: no closing quotation")


# tcl

def check_tcl(path, report):
    variables = set()
    for number, text in logical_lines(path.read_text()):
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()

        def tainted(word):
            word = word.strip("\"{}[]")
            if word.startswith(INSTALL_PREFIXES):
                return True
            if re.match(r"\$(::)?env\((%s)\)" % "|".join(INSTALL_VARIABLES), word):
                return True
            if word.startswith("file join"):
                return False
            match = re.match(r"\$\{?([A-Za-z_:]\w*)", word)
            return bool(match and match.group(1) in variables)

        if words[0] == "set" and len(words) >= 3:
            value = " ".join(words[2:]).replace("[file join ", "")
            if tainted(value.split()[0]):
                variables.add(words[1])
            else:
                variables.discard(words[1])
            continue
        targets = []
        if words[0] == "open" and len(words) >= 3 and re.search(r"[wa+]|WRONLY|RDWR|CREAT", words[2]):
            targets.append(words[1])
        elif words[0] == "file" and len(words) >= 3 and words[1] in ("copy", "rename", "link"):
            targets.append(words[-1])
        elif words[0] == "file" and len(words) >= 3 and words[1] in ("delete", "mkdir"):
            targets += [word for word in words[2:] if not word.startswith("-")]
        elif re.match(r"^(write_\w+|save_image)$", words[0]):
            operands = [word for word in words[1:] if not word.startswith("-")]
            targets += operands[-1:]
        for index, word in enumerate(words):
            if word in (">", ">>") and index + 1 < len(words):
                targets.append(words[index + 1])
        for target in targets:
            if tainted(target):
                report.add(path, number, f"{words[0]} writes to {target}, under an installed folder")


# python

FILE_WRITES = {"write_text", "write_bytes", "mkdir", "touch", "unlink", "rmdir", "symlink_to", "hardlink_to", "chmod"}
MOVES = {"rename", "replace"}
MODULE_WRITES = {
    ("shutil", "copy"): [1], ("shutil", "copy2"): [1], ("shutil", "copyfile"): [1], ("shutil", "copytree"): [1],
    ("shutil", "move"): [1], ("shutil", "rmtree"): [0], ("os", "remove"): [0], ("os", "unlink"): [0],
    ("os", "rmdir"): [0], ("os", "makedirs"): [0], ("os", "mkdir"): [0], ("os", "rename"): [1],
    ("os", "replace"): [1], ("os", "symlink"): [1], ("os", "chmod"): [0],
}
KIT = "installed folder"
PATH_PARTS = {"name", "stem", "suffix", "suffixes"}


class PythonFile:
    def __init__(self, path, report, summaries):
        self.path = path
        self.report = report
        self.summaries = summaries
        try:
            self.tree = ast.parse(path.read_text(), filename=str(path))
        except SyntaxError as error:
            raise CannotJudge(f"{path}:{error.lineno}: {error.msg}")
        self.defaults = {}

    def taint(self, node, env):
        if node is None:
            return set()
        if isinstance(node, ast.Constant):
            return {KIT} if isinstance(node.value, str) and node.value.startswith(INSTALL_PREFIXES) else set()
        if isinstance(node, ast.Name):
            return set(env.get(node.id, set()))
        if isinstance(node, ast.Attribute):
            if node.attr in PATH_PARTS:
                return set()
            if isinstance(node.value, ast.Name) and node.value.id == "args":
                return set(self.defaults.get(node.attr, set())) | set(env.get(f"args.{node.attr}", set()))
            return self.taint(node.value, env)
        if isinstance(node, ast.BinOp) and isinstance(node.op, ast.Div):
            return self.taint(node.left, env)
        if isinstance(node, ast.BinOp) and isinstance(node.op, ast.Add):
            return self.taint(node.left, env)
        if isinstance(node, ast.JoinedStr):
            return self.taint(node.values[0], env) if node.values else set()
        if isinstance(node, ast.FormattedValue):
            return self.taint(node.value, env)
        if isinstance(node, ast.Subscript):
            if self.environment_lookup(node.value) and self.key_is_install(node.slice):
                return {KIT}
            return self.taint(node.value, env)
        if isinstance(node, ast.Call):
            function = node.func
            if self.environment_lookup(function) and node.args and self.key_is_install(node.args[0]):
                return {KIT}
            if isinstance(function, ast.Attribute) and function.attr == "join" and \
                    isinstance(function.value, ast.Attribute) and function.value.attr == "path":
                return self.taint(node.args[0], env) if node.args else set()
            if isinstance(function, ast.Attribute) and function.attr in ("get", "getenv") and node.args:
                return set().union(*(self.taint(argument, env) for argument in node.args[1:]))
            if isinstance(function, ast.Attribute):
                result = self.taint(function.value, env)
                if function.attr in ("with_name", "with_suffix", "joinpath", "resolve", "absolute", "expanduser"):
                    return result
                return result | set().union(*(self.taint(argument, env) for argument in node.args))
            return set().union(set(), *(self.taint(argument, env) for argument in node.args))
        if isinstance(node, ast.IfExp):
            return self.taint(node.body, env) | self.taint(node.orelse, env)
        if isinstance(node, ast.BoolOp):
            return set().union(*(self.taint(value, env) for value in node.values))
        if isinstance(node, (ast.List, ast.Tuple, ast.Set)):
            return set().union(set(), *(self.taint(element, env) for element in node.elts))
        return set()

    @staticmethod
    def environment_lookup(node):
        text = ast.unparse(node)
        return text in ("os.environ", "os.environ.get", "os.getenv", "environ.get", "environ")

    @staticmethod
    def key_is_install(node):
        return isinstance(node, ast.Constant) and node.value in INSTALL_VARIABLES

    def collect_defaults(self, env):
        for node in ast.walk(self.tree):
            if isinstance(node, ast.Call) and isinstance(node.func, ast.Attribute) and \
                    node.func.attr == "add_argument":
                names = [argument.value for argument in node.args if isinstance(argument, ast.Constant)]
                default = next((keyword.value for keyword in node.keywords if keyword.arg == "default"), None)
                destination = next((keyword.value.value for keyword in node.keywords if keyword.arg == "dest"), None)
                long_names = [name for name in names if name.startswith("--")] or names
                if not long_names:
                    continue
                destination = destination or long_names[0].lstrip("-").replace("-", "_")
                self.defaults[destination] = self.taint(default, env)

    def sinks(self, node, env):
        """Labels that reach a written path in one call, with a description."""
        found = []
        function = node.func
        if isinstance(function, ast.Name) and function.id == "open":
            mode = node.args[1] if len(node.args) > 1 else next(
                (keyword.value for keyword in node.keywords if keyword.arg == "mode"), None)
            if isinstance(mode, ast.Constant) and re.search(r"[wax+]", str(mode.value)) and node.args:
                found.append(("open", self.taint(node.args[0], env)))
        if isinstance(function, ast.Attribute):
            if function.attr in FILE_WRITES:
                found.append((function.attr, self.taint(function.value, env)))
            if function.attr == "open" and node.args and isinstance(node.args[0], ast.Constant) and \
                    re.search(r"[wax+]", str(node.args[0].value)):
                found.append(("open", self.taint(function.value, env)))
            if function.attr in MOVES and node.args and not isinstance(function.value, ast.Name):
                found.append((function.attr, self.taint(function.value, env) | self.taint(node.args[0], env)))
            if isinstance(function.value, ast.Name):
                positions = MODULE_WRITES.get((function.value.id, function.attr), [])
                for position in positions:
                    if position < len(node.args):
                        found.append((f"{function.value.id}.{function.attr}", self.taint(node.args[position], env)))
        name = function.id if isinstance(function, ast.Name) else \
            function.attr if isinstance(function, ast.Attribute) else None
        for position, parameter in self.summaries.get(name, {}).items():
            argument = node.args[position] if isinstance(position, int) and position < len(node.args) else next(
                (keyword.value for keyword in node.keywords if keyword.arg == parameter), None)
            if argument is not None:
                found.append((f"{name}() parameter {parameter}", self.taint(argument, env)))
        return found

    def walk_body(self, statements, env, on_sink):
        for statement in statements:
            for node in ast.walk(statement):
                if isinstance(node, (ast.Assign, ast.AnnAssign, ast.AugAssign)):
                    value = self.taint(node.value, env)
                    targets = node.targets if isinstance(node, ast.Assign) else [node.target]
                    for target in targets:
                        for element in ast.walk(target):
                            if isinstance(element, ast.Name):
                                if isinstance(node, ast.AugAssign):
                                    env[element.id] = env.get(element.id, set()) | value
                                else:
                                    env[element.id] = value
                elif isinstance(node, (ast.For, ast.comprehension)):
                    value = self.taint(node.iter, env)
                    for element in ast.walk(node.target):
                        if isinstance(element, ast.Name):
                            env[element.id] = value
                elif isinstance(node, ast.withitem) and node.optional_vars is not None:
                    for element in ast.walk(node.optional_vars):
                        if isinstance(element, ast.Name):
                            env[element.id] = self.taint(node.context_expr, env)
                elif isinstance(node, ast.NamedExpr):
                    env[node.target.id] = self.taint(node.value, env)
                elif isinstance(node, ast.Call):
                    for what, labels in self.sinks(node, env):
                        on_sink(node.lineno, what, labels)

    def module_env(self):
        env = {}
        top = [statement for statement in self.tree.body
               if not isinstance(statement, (ast.FunctionDef, ast.AsyncFunctionDef, ast.ClassDef))]
        for _ in range(2):
            self.walk_body(top, env, lambda *found: None)
            self.collect_defaults(env)
        return env

    def functions(self):
        return [node for node in ast.walk(self.tree) if isinstance(node, (ast.FunctionDef, ast.AsyncFunctionDef))]

    def summarize(self):
        """Parameters of each function that reach a written path."""
        changed = False
        base = self.module_env()
        for function in self.functions():
            parameters = [argument.arg for argument in function.args.posonlyargs + function.args.args]
            env = dict(base)
            for position, parameter in enumerate(parameters):
                env[parameter] = {f"parameter:{position}"}
            reached = {}

            def on_sink(line, what, labels):
                for label in labels:
                    if label.startswith("parameter:"):
                        position = int(label.split(":")[1])
                        reached[position] = parameters[position]

            for _ in range(2):
                self.walk_body(function.body, env, on_sink)
            if reached:
                known = self.summaries.setdefault(function.name, {})
                for position, parameter in reached.items():
                    if position not in known:
                        known[position] = parameter
                        known[parameter] = parameter
                        changed = True
        return changed

    def check(self):
        base = self.module_env()
        seen = set()

        def on_sink(line, what, labels):
            if KIT in labels and (line, what) not in seen:
                seen.add((line, what))
                self.report.add(self.path, line, f"{what} writes to a path under an installed folder")

        self.walk_body([statement for statement in self.tree.body
                        if not isinstance(statement, (ast.FunctionDef, ast.AsyncFunctionDef, ast.ClassDef))],
                       dict(base), on_sink)
        for function in self.functions():
            env = dict(base)
            for argument in function.args.posonlyargs + function.args.args + function.args.kwonlyargs:
                env[argument.arg] = set()
            for _ in range(2):
                self.walk_body(function.body, env, on_sink)


def kind(path):
    if path.name in ("Makefile", "GNUmakefile", "makefile") or path.suffix == ".mk":
        return "make"
    if path.suffix == ".py":
        return "python"
    if path.suffix == ".tcl":
        return "tcl"
    if path.suffix == ".sh":
        return "shell"
    try:
        with open(path, "rb") as handle:
            first = handle.readline(200)
    except OSError:
        return None
    if first.startswith(b"#!") and re.search(rb"\b(ba|da|z)?sh\b", first):
        return "shell"
    if first.startswith(b"#!") and b"python" in first:
        return "python"
    return None


def files_under(roots, skipped):
    found = []
    for root in roots:
        root = Path(root)
        if not root.exists():
            raise CannotJudge(f"{root} does not exist")
        if root.is_file():
            found.append(root)
            continue
        for path in sorted(root.rglob("*")):
            relative = path.relative_to(root)
            if any(part in SKIPPED for part in relative.parts) or any(
                    str(relative).startswith(prefix) for prefix in skipped):
                continue
            if path.is_file() and not path.is_symlink():
                found.append(path)
    return found


def main():
    parser = argparse.ArgumentParser(description="make rules and scripts that write under the kit's or the flow's "
                                                 "installed folders")
    parser.add_argument("paths", nargs="*", default=["."])
    parser.add_argument("--skip", action="append", default=[],
                        help="path prefix, relative to a given folder, to leave out (test inputs)")
    args = parser.parse_args()

    report = Report()
    counts = {"make": 0, "shell": 0, "tcl": 0, "python": 0}
    try:
        files = [(path, kind(path)) for path in files_under(args.paths, args.skip)]
        files = [(path, language) for path, language in files if language]
        python = []
        summaries = {}
        for path, language in files:
            counts[language] += 1
            if language == "make":
                check_makefile(path, report)
            elif language == "shell":
                check_shell(path, report)
            elif language == "tcl":
                check_tcl(path, report)
            else:
                python.append(PythonFile(path, report, summaries))
        # parameters that reach a write, across files, until nothing changes
        for _ in range(5):
            if not any([module.summarize() for module in python]):
                break
        for module in python:
            module.check()
    except (CannotJudge, OSError, UnicodeDecodeError) as error:
        print(f"check_install_writes: cannot judge: {error}")
        return 2
    if not files:
        print("check_install_writes: cannot judge: no make file or script found")
        return 2
    for finding in report.findings:
        print(f"check_install_writes: FAIL {finding}")
    summary = ", ".join(f"{count} {language}" for language, count in counts.items())
    if report.findings:
        print(f"check_install_writes: FAIL ({len(report.findings)} writes under installed folders; read {summary})")
        return 1
    print(f"check_install_writes: PASS (no write under an installed folder; read {summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
