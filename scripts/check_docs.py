# ==============================================================================
# check_docs.py
# reStructuredText documents parse without warnings
# ==============================================================================

import io
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Verdict

try:
    import docutils.core
except ImportError:
    print("FAIL check_docs: docutils is not installed")
    sys.exit(1)

verdict = Verdict("check_docs")
documents = sorted(Path(name) for name in sys.argv[1:]) if len(sys.argv) > 1 else sorted(Path("doc").glob("*.rst"))
if not documents:
    verdict.error("no document found")

for document in documents:
    if not document.exists():
        verdict.error(f"{document} is missing")
    messages = io.StringIO()
    docutils.core.publish_doctree(
        document.read_text(),
        source_path=str(document),
        settings_overrides={"report_level": 2, "halt_level": 5, "warning_stream": messages},
    )
    problems = [line for line in messages.getvalue().splitlines() if "(WARNING" in line or "(ERROR" in line or "(SEVERE" in line]
    key = "document_" + document.stem
    verdict.item(key, not problems, f"{document}: " + (problems[0] if problems else "clean"))

verdict.finish()
