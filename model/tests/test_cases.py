import importlib.util
import pathlib

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"


def load_generator():
    spec = importlib.util.spec_from_file_location("generate", CASES / "generate.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_committed_cases_match_the_model(tmp_path):
    generator = load_generator()
    model = generator.generate(tmp_path)
    for produced in sorted(tmp_path.glob("*.hex")):
        committed = CASES / produced.name
        assert committed.read_text() == produced.read_text(), produced.name
    statuses = {completion.status for completion in model.completions}
    assert statuses == {0, 1, 2}
    assert model.drop_count > 0
